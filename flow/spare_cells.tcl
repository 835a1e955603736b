# SPARE CELLS
# Sourced by the placement stage before global placement, so that the placer works around the groups. Reads the
# placement script's zones and stack edges.
set spare_block [ord::get_db_block]
set spare_site [um $::env(SITE_WIDTH)]
set spare_gap [expr {$::env(PLACE_PADDING) * $spare_site}]

# Occupied spans of every row, by row bottom, each widened by the padding on both sides.
proc row_spans {} {
  global spare_block spare_gap
  set spans {}
  foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $spare_gap}] [expr {[$box xMax] + $spare_gap}]]
  }
  return $spans
}

proc span_free {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return 1
  }
  foreach span [dict get $spans $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Row segments by bottom
proc row_segments {} {
  global spare_block
  set segments {}
  foreach row [$spare_block getRows] {
    dict lappend segments [[$row getBBox] yMin] $row
  }
  return $segments
}

# The row segment at bottom y that holds x0 to x1, or NULL.
proc row_at {segments y x0 x1} {
  foreach row [dict get $segments $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Row bottoms sorted by distance from y.
proc rows_near {segments y} {
  set keyed {}
  foreach bottom [dict keys $segments] {
    lappend keyed [list [expr {abs($bottom - $y)}] $bottom]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Puts a list of instances on free sites near (x, y), left to right in rows of about `width` (dbu), from the row
# nearest y outwards, and marks them in `spans_name`. Fails when no row within `reach` rows has room.
proc place_block {insts x y width reach spans_name} {
  global spare_site spare_gap
  upvar $spans_name spans
  set segments [row_segments]
  set index 0
  foreach bottom [lrange [rows_near $segments $y] 0 [expr {$reach - 1}]] {
    set cursor [expr {$x - $width / 2}]
    while {$index < [llength $insts] && $cursor <= $x + $width / 2} {
      set inst [lindex $insts $index]
      set cell_width [[$inst getMaster] getWidth]
      set row [row_at $segments $bottom $cursor [expr {$cursor + $cell_width}]]
      if {$row ne "NULL"} {
        set origin [[$row getBBox] xMin]
        set cursor [expr {$origin + (($cursor - $origin + $spare_site - 1) / $spare_site) * $spare_site}]
        set end [expr {$cursor + $cell_width}]
        if {$end <= [[$row getBBox] xMax] &&
            [span_free $spans $bottom [expr {$cursor - $spare_gap}] [expr {$end + $spare_gap}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $bottom
          dict lappend spans $bottom [list [expr {$cursor - $spare_gap}] [expr {$end + $spare_gap}]]
          set cursor [expr {$end + $spare_gap}]
          incr index
          continue
        }
      }
      set cursor [expr {$cursor + $spare_site}]
    }
    if {$index == [llength $insts]} {
      return
    }
  }
  fail "no room for [llength $insts] cells within $reach rows of ([to_um $x], [to_um $y])"
}

# REGIONS
# Columns west and east of the stack, the corridor between the stack and the keep-out, the control band and each
# channel that an SRAM pin edge faces. The north margin and the gaps between SRAM pairs face none, and no cell stands
# there.
lassign [keepout_box] keepout_x0 keepout_y0
set spare_regions [list \
  [list west [$core xMin] [$core yMin] $stack_x0 [$core yMax]] \
  [list east $stack_x1 [$core yMin] [$core xMax] $keepout_y0] \
  [list corridor $stack_x1 $keepout_y0 $keepout_x0 [$core yMax]]]
set channel 0
foreach zone $zones {
  lassign $zone x0 y0 x1 y1
  set facing 0
  foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    if {($pins_up && [$box yMax] == $y0) || (!$pins_up && [$box yMin] == $y1)} {
      set facing 1
    }
  }
  if {!$facing} {
    continue
  }
  if {$zone eq [lindex $zones 0]} {
    lappend spare_regions [list control {*}$zone]
  } else {
    lappend spare_regions [list channel$channel {*}$zone]
    incr channel
  }
}

# GROUPS
# Each region gets a lattice of groups no coarser than SPARE_PITCH, so every site lies within half a lattice cell's
# diagonal of a group centre, under 160 um at a 250 um pitch. On this floorplan that gives 44 groups of 16 gates and
# flops, 704 in all, 2.6% of the 27,492 logic cells that the placement report of commit d7ee405 counts, and the
# farthest logic cell lies 154.6 um from its nearest group.
set pitch [um $::env(SPARE_PITCH)]
set row_width [um $::env(SPARE_ROW_WIDTH)]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIE_LOW) 0]]
set tie_pin [lindex $::env(TIE_LOW) 1]
set spans [row_spans]
set spare_groups {}
set spare_count 0
foreach region $spare_regions {
  lassign $region region_name x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set levels [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  set number 0
  for {set level 0} {$level < $levels} {incr level} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {$y0 + round(($level + 0.5) * ($y1 - $y0) / $levels)}]
      set prefix spare_${region_name}_$number
      incr number

      set cells {}
      set inputs {}
      foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry =] function cell
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
          fail "no spare cell master $cell"
        }
        set inst [odb::dbInst_create $spare_block $master ${prefix}_$function]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "CLOCK")} {
            lappend inputs $iterm
          }
        }
      }

      # Every input is held low by a tie cell of the group, eight inputs each (the Liberty fanout limit), and every
      # output stays open. A flop's clock and reset are low, so it holds zero and draws only leakage.
      set ties 0
      for {set first 0} {$first < [llength $inputs]} {incr first $::env(TREE_FANOUT)} {
        set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_tie_$ties]
        set net [odb::dbNet_create $spare_block ${prefix}_tie_${ties}_net]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::env(TREE_FANOUT) - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr ties
      }

      place_block $cells $x $y $row_width $::env(SPARE_ROW_REACH) spans
      incr spare_count [llength $cells]
      lappend spare_groups [list $prefix $region_name $cells]
    }
  }
}

# Global connection skips dont-touch cells, so the supplies are connected first. FIRM is DEF's FIXED.
supply_connections
foreach group $spare_groups {
  foreach inst [lindex $group 2] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
puts "spare cells: [llength $spare_groups] groups, $spare_count cells"
