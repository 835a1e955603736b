# ROOM FOR NEW AND RESIZED CELLS
# Decaps fill every gap of the rows, and near the SRAM pins none is wider than two sites, so a detailed placement with
# every other cell locked carries a cell that grew or was added to the nearest gap wide enough for it, which can lie
# hundreds of um away. Each new or resized cell is placed here instead, from the open row site nearest to where the
# repair put it, on a free stretch within ROOM_REACH um along its row or a row within ROOM_ROWS, and the cells in its
# way shift along their row by at most ROOM_REACH um. Decaps count as free space; those that a cell lands on are
# removed. Where no stretch is found, the search is made again with two, four and eight times the reach and rows, the
# shifts still at most ROOM_REACH um, and a cell that finds none is left to the detailed placer.

# The stretches of each row, by the row's origin y, that no macro or hard placement blockage covers:
# {x0 x1 orient spacing site_x0}, site_x0 being the row's first site, to which every place is aligned.
proc room_rows {} {
  set block [ord::get_db_block]
  set covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set result {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set pieces [list [list $x [$box xMax]]]
    foreach cover $covers {
      lassign $cover cx0 cy0 cx1 cy1
      if {$cy0 >= [$box yMax] || $cy1 <= [$box yMin]} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$cx1 <= $px0 || $cx0 >= $px1} {
          lappend kept $piece
          continue
        }
        if {$cx0 > $px0} {
          lappend kept [list $px0 $cx0]
        }
        if {$cx1 < $px1} {
          lappend kept [list $cx1 $px1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      # Whole sites only
      set px0 [expr {$x + (($px0 - $x + $spacing - 1) / $spacing) * $spacing}]
      set px1 [expr {$x + (($px1 - $x) / $spacing) * $spacing}]
      if {$px1 > $px0} {
        dict lappend result $y [list $px0 $px1 [$row getOrient] $spacing $x]
      }
    }
  }
  return $result
}

# What occupies each row, as {x0 x1 name fixed} sorted by x0: every cell but the decaps and the cells in skip, the
# macros and the hard placement blockages. Only placed standard cells can shift.
proc room_items {rows skip} {
  set block [ord::get_db_block]
  set row_height [um $::env(ROW_HEIGHT)]
  set ys [lsort -integer [dict keys $rows]]
  set base [lindex $ys 0]
  set items {}
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match DECAP_* $name] || [dict exists $skip $name]} {
      continue
    }
    set master [$inst getMaster]
    set fixed [expr {[$master isBlock] || [$master isPad] || [$inst getPlacementStatus] ne "PLACED"}]
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $fixed]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" 1]
  }
  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1 name fixed
    set first [expr {max(0, ($y0 - $base) / $row_height)}]
    set last [expr {($y1 - 1 - $base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$base + $index * $row_height}]
      if {[dict exists $rows $y]} {
        dict lappend items $y [list $x0 $x1 $name $fixed]
      }
    }
  }
  dict for {y list} $items {
    dict set items $y [lsort -integer -index 0 $list]
  }
  return $items
}

# The shifts that free [p, p + w) in a row: each item whose middle lies right of the stretch's middle goes right as
# far as the one before it needs, the others go left. items holds what reaches into [lo, hi) of the row. Returns
# {worst_shift {name x0 ...}}, or {} if a fixed item, the segment's end or the window's end is in the way or a cell
# would end more than shift_limit from where it stood before this legalization.
proc room_try {items lo hi p w seg_x0 seg_x1 shift_limit origins} {
  set middle [expr {2 * $p + $w}]
  set moves {}
  set worst 0
  set cursor [expr {$p + $w}]
  foreach item $items {
    lassign $item x0 x1 name fixed
    if {$x0 + $x1 < $middle} {
      continue
    }
    if {$x0 >= $cursor} {
      break
    }
    if {$fixed} {
      return {}
    }
    set new_x0 $cursor
    set shift [expr {abs($new_x0 - [dict get $origins $name])}]
    if {$shift > $shift_limit} {
      return {}
    }
    set worst [expr {max($worst, $shift)}]
    lappend moves $name $new_x0
    set cursor [expr {$new_x0 + $x1 - $x0}]
  }
  if {$cursor > $seg_x1 || $cursor > $hi} {
    return {}
  }
  set cursor $p
  foreach item [lreverse $items] {
    lassign $item x0 x1 name fixed
    if {$x0 + $x1 >= $middle} {
      continue
    }
    if {$x1 <= $cursor} {
      break
    }
    if {$fixed} {
      return {}
    }
    set new_x0 [expr {$cursor - ($x1 - $x0)}]
    set shift [expr {abs($new_x0 - [dict get $origins $name])}]
    if {$shift > $shift_limit} {
      return {}
    }
    set worst [expr {max($worst, $shift)}]
    lappend moves $name $new_x0
    set cursor $new_x0
  }
  if {$cursor < $seg_x0 || $cursor < $lo} {
    return {}
  }
  # A fixed item that overlaps others (a blockage around a macro) can end the scans above early.
  set placed [list [list $p [expr {$p + $w}]]]
  foreach {name new_x0} $moves {
    foreach item $items {
      if {[lindex $item 2] eq $name} {
        lappend placed [list $new_x0 [expr {$new_x0 + [lindex $item 1] - [lindex $item 0]}]]
        break
      }
    }
  }
  foreach item $items {
    if {![lindex $item 3]} {
      continue
    }
    foreach span $placed {
      if {[lindex $item 0] < [lindex $span 1] && [lindex $item 1] > [lindex $span 0]} {
        return {}
      }
    }
  }
  return [list $worst $moves]
}

# The nearest site of any open row stretch to (x, y) for a cell of width w: {y x0 x1 p}, or {} if no stretch is
# wide enough.
proc room_start {rows x y w} {
  set best {}
  set best_cost 0
  dict for {row_y segments} $rows {
    foreach segment $segments {
      lassign $segment x0 x1 orient spacing
      if {$x1 - $x0 < $w} {
        continue
      }
      set p [expr {$x0 + round(double($x - $x0) / $spacing) * $spacing}]
      set p [expr {max($x0, min($p, $x0 + (($x1 - $x0 - $w) / $spacing) * $spacing))}]
      set cost [expr {abs($p - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $x0 $x1 $p]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Places inst on the cheapest free stretch around (px, py): cost is the cell's own move plus the largest shift of
# another cell. Returns 1 if placed.
proc room_place {inst px py rows itemsVar origins reach row_reach shift_limit} {
  upvar $itemsVar items
  set row_height [um $::env(ROW_HEIGHT)]
  set w [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  for {set step 0} {$step <= $row_reach} {incr step} {
    foreach row_y [lsort -unique [list [expr {$py - $step * $row_height}] [expr {$py + $step * $row_height}]]] {
      if {![dict exists $rows $row_y]} {
        continue
      }
      set lo [expr {$px - $reach - 4 * $shift_limit - 2 * $w}]
      set hi [expr {$px + $reach + 4 * $shift_limit + 3 * $w}]
      set row_items {}
      if {[dict exists $items $row_y]} {
        foreach item [dict get $items $row_y] {
          if {[lindex $item 1] > $lo && [lindex $item 0] < $hi} {
            lappend row_items $item
          }
        }
      }
      foreach segment [dict get $rows $row_y] {
        lassign $segment seg_x0 seg_x1 orient spacing
        set first [expr {$seg_x0 + (($px - $reach - $seg_x0 + $spacing - 1) / $spacing) * $spacing}]
        for {set p [expr {max($seg_x0, $first)}]} {$p <= $px + $reach && $p + $w <= $seg_x1} {incr p $spacing} {
          set own [expr {abs($p - $px) + abs($row_y - $py)}]
          if {$best ne "" && $own >= $best_cost} {
            continue
          }
          set tried [room_try $row_items $lo $hi $p $w $seg_x0 $seg_x1 $shift_limit $origins]
          if {$tried eq ""} {
            continue
          }
          set cost [expr {$own + [lindex $tried 0]}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $row_y $p $orient [lindex $tried 1]]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best row_y p orient moves
  set block [ord::get_db_block]
  set list [dict get $items $row_y]
  foreach {name new_x0} $moves {
    set other [$block findInst $name]
    $other setLocation $new_x0 [lindex [$other getLocation] 1]
    for {set index 0} {$index < [llength $list]} {incr index} {
      lassign [lindex $list $index] x0 x1 item_name fixed
      if {$item_name eq $name} {
        lset list $index [list $new_x0 [expr {$new_x0 + $x1 - $x0}] $name $fixed]
        break
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $p $row_y
  lappend list [list $p [expr {$p + $w}] [$inst getName] 1]
  dict set items $row_y [lsort -integer -index 0 $list]
  return 1
}

# Places the cells of insts in turn, each then held where it lands, and removes the decaps under every cell placed
# or shifted. Returns {placed unplaced_names decaps_removed starts}, starts giving each cell's nearest row site, from
# which its move is measured.
proc make_room {insts} {
  set block [ord::get_db_block]
  set rows [room_rows]
  set skip {}
  foreach inst $insts {
    dict set skip [$inst getName] 1
  }
  set items [room_items $rows $skip]
  set origins {}
  foreach inst [$block getInsts] {
    dict set origins [$inst getName] [lindex [$inst getLocation] 0]
  }
  set placed 0
  set unplaced {}
  set starts {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set start [room_start $rows $x $y [[$inst getMaster] getWidth]]
    if {$start eq ""} {
      lappend unplaced [$inst getName]
      continue
    }
    lassign $start py seg_x0 seg_x1 px
    dict set starts [$inst getName] [list $px $py]
    set done 0
    foreach scale {1 2 4 8} {
      if {[room_place $inst $px $py $rows items $origins [expr {$scale * [um $::env(ROOM_REACH)]}] \
        [expr {$scale * $::env(ROOM_ROWS)}] [um $::env(ROOM_REACH)]]} {
        set done 1
        break
      }
    }
    if {$done} {
      incr placed
    } else {
      lappend unplaced [$inst getName]
    }
  }
  # Decaps under the cells now placed or shifted.
  set row_height [um $::env(ROW_HEIGHT)]
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match DECAP_* $name]} {
      continue
    }
    if {[dict exists $skip $name] || [lindex [$inst getLocation] 0] != [dict get $origins $name]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set removed 0
  foreach decap [$block getInsts] {
    if {![string match DECAP_* [$decap getName]]} {
      continue
    }
    set box [$decap getBBox]
    if {![dict exists $taken [$box yMin]]} {
      continue
    }
    foreach span [dict get $taken [$box yMin]] {
      if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
        odb::dbInst_destroy $decap
        incr removed
        break
      }
    }
  }
  return [list $placed $unplaced $removed $starts]
}
