# ROUTED METAL1
# Metal1 shapes and Via1 bottom enclosures of every net but the supplies, bucketed by row and by x, each box entered
# in every bucket that it reaches within the widest spacing of the layer.
proc metal1_obstacles {layer bucket_width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [um $::env(ROW_HEIGHT)]
  set reach [$layer findV55Spacing [$layer getMaxWidth] [$core dx]]
  set buckets [dict create]
  set decoder [odb::dbWireDecoder]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # The path iterator is not known to return patch rectangles, so a Metal1 patch stops the stage rather than
    # going unchecked.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $layer} {
        fail "net [$net getName] has a Metal1 patch, which the decap refill does not read"
      }
    }

    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set row0 [expr {($y0 - $reach - [$core yMin]) / $row_height}]
          set row1 [expr {($y1 + $reach - [$core yMin]) / $row_height}]
          set bin0 [expr {($x0 - $reach) / $bucket_width}]
          set bin1 [expr {($x1 + $reach) / $bucket_width}]
          for {set row $row0} {$row <= $row1} {incr row} {
            for {set bin $bin0} {$bin <= $bin1} {incr bin} {
              dict lappend buckets $row,$bin $box
            }
          }
        }
      }
    }
  }
  return $buckets
}

# ROW GAPS
# Free spans of every row in database units, as {y orientation x0 x1}, sorted by y and x, cut to whole sites. Cells,
# macros and hard placement blockages count as occupied.
proc row_gaps {} {
  set block [ord::get_db_block]
  set row_height [um $::env(ROW_HEIGHT)]
  set rows_at [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows_at $y $row
  }
  set row_ys [lsort -integer [dict keys $rows_at]]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 == $row_height && [dict exists $rows_at $y0]} {
      dict lappend taken $y0 [list $x0 $x1]
      continue
    }
    foreach y $row_ys {
      if {$y < $y1 && $y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  set gaps {}
  foreach y $row_ys {
    set spans {}
    if {[dict exists $taken $y]} {
      set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach row [lsort -command compare_row_x [dict get $rows_at $y]] {
      set row_box [$row getBBox]
      set origin [$row_box xMin]
      set site_width [$row getSpacing]
      set free {}
      set cursor $origin
      set row_end [$row_box xMax]
      foreach span $spans {
        lassign $span x0 x1
        if {$x1 <= $cursor || $x0 >= $row_end} {
          continue
        }
        if {$x0 > $cursor} {
          lappend free [list $cursor $x0]
        }
        set cursor [expr {max($cursor, $x1)}]
      }
      if {$cursor < $row_end} {
        lappend free [list $cursor $row_end]
      }
      foreach span $free {
        lassign $span x0 x1
        set x0 [expr {$origin + ($x0 - $origin + $site_width - 1) / $site_width * $site_width}]
        set x1 [expr {$origin + ($x1 - $origin) / $site_width * $site_width}]
        if {$x1 > $x0} {
          lappend gaps [list $y [$row getOrient] $x0 $x1]
        }
      }
    }
  }
  return $gaps
}

proc compare_row_x {a b} {
  return [expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}]
}

# Metal1 rectangles of a master in a row of the given orientation, relative to the cell's origin.
proc master_metal1 {master orient layer} {
  set height [$master getHeight]
  set rects {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$orient eq "R0"} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend rects [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
    }
  }
  return $rects
}

# A rectangle pair keeps the spacing table's value for the wider of the two and their parallel run, measured
# corner to corner where they lie diagonally.
proc metal1_clear {rects x y buckets layer bucket_width} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [um $::env(ROW_HEIGHT)]
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    set rx0 [expr {$rx0 + $x}]
    set rx1 [expr {$rx1 + $x}]
    set ry0 [expr {$ry0 + $y}]
    set ry1 [expr {$ry1 + $y}]
    set rect_width [expr {min($rx1 - $rx0, $ry1 - $ry0)}]
    for {set row [expr {($ry0 - [$core yMin]) / $row_height}]} {$row <= ($ry1 - [$core yMin]) / $row_height} {incr row} {
      for {set bin [expr {$rx0 / $bucket_width}]} {$bin <= $rx1 / $bucket_width} {incr bin} {
        if {![dict exists $buckets $row,$bin]} {
          continue
        }
        foreach box [dict get $buckets $row,$bin] {
          lassign $box ox0 oy0 ox1 oy1
          set dx [expr {max($ox0 - $rx1, $rx0 - $ox1, 0)}]
          set dy [expr {max($oy0 - $ry1, $ry0 - $oy1, 0)}]
          if {$dx == 0 && $dy == 0} {
            return 0
          }
          if {$dx > 0 && $dy > 0} {
            set run 0
          } elseif {$dx > 0} {
            set run [expr {min($ry1, $oy1) - max($ry0, $oy0)}]
          } else {
            set run [expr {min($rx1, $ox1) - max($rx0, $ox0)}]
          }
          set width [expr {max($rect_width, min($ox1 - $ox0, $oy1 - $oy0))}]
          set spacing [$layer findV55Spacing $width $run]
          if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# REFILL
# Each span takes the first master of the list wherever it fits from the west end on, then the next master in
# what is left. Returns the counts per master and the spans left over with the reason each stayed empty.
proc refill_decaps {masters prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set layer [[$db getTech] findLayer Metal1]
  set site_width [um $::env(SITE_WIDTH)]
  set bucket_width [um 10]
  set buckets [metal1_obstacles $layer $bucket_width]
  set spans [row_gaps]
  set gap_count [llength $spans]
  set gap_sites 0
  foreach span $spans {
    lassign $span y orient x0 x1
    incr gap_sites [expr {($x1 - $x0) / $site_width}]
  }

  set placed [dict create]
  set count 0
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "no master $name for the decap refill"
    }
    set width [$master getWidth]
    foreach orient {R0 MX} {
      set rects($orient) [master_metal1 $master $orient $layer]
      foreach rect $rects($orient) {
        lassign $rect x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) < [$layer getWidth]} {
          fail "$name has Metal1 narrower than the layer's minimum width"
        }
      }
    }
    dict set placed $name 0
    set left {}
    foreach span $spans {
      lassign $span y orient x0 x1
      if {$orient ni {R0 MX}} {
        lappend left $span
        continue
      }
      set x $x0
      set start $x0
      while {$x + $width <= $x1} {
        if {![metal1_clear $rects($orient) $x $y $buckets $layer $bucket_width]} {
          incr x $site_width
          continue
        }
        set inst [odb::dbInst_create $block $master $prefix$count]
        incr count
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr placed $name
        if {$x > $start} {
          lappend left [list $y $orient $start $x]
        }
        incr x $width
        set start $x
      }
      if {$start < $x1} {
        lappend left [list $y $orient $start $x1]
      }
    }
    set spans $left
  }

  # REASONS
  set widths {}
  foreach name $masters {
    lappend widths [[$db findMaster $name] getWidth]
  }
  set smallest [tcl::mathfunc::min {*}$widths]
  set reasons [dict create narrow {0 0} metal1 {0 0} other {0 0}]
  foreach span $spans {
    lassign $span y orient x0 x1
    if {$x1 - $x0 < $smallest} {
      set reason narrow
    } elseif {$orient in {R0 MX}} {
      set reason metal1
    } else {
      set reason other
    }
    lassign [dict get $reasons $reason] spans_left sites_left
    dict set reasons $reason [list [incr spans_left] [expr {$sites_left + ($x1 - $x0) / $site_width}]]
  }
  return [list $gap_count $gap_sites $placed $reasons]
}
