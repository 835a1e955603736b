source flow/common.tcl

set stage_dir $::env(STAGE_DIR)
read_design_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1

supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Positions are offsets from the core origin, one pair of VDD and VSS straps each. Straps run at STRAP_PITCH, at
# BAND_STRAP_PITCH inside the given ranges, and never closer than a pair's own extent.
proc strap_offsets {length ranges} {
  set pair [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING) + $::env(STRAP_SPACING)}]
  set offsets {}
  set position [expr {$::env(STRAP_PITCH) / 2.0}]
  while {$position < $length - $pair} {
    set pitch $::env(STRAP_PITCH)
    foreach {low high} $ranges {
      if {$position + $::env(BAND_STRAP_PITCH) > $low && $position < $high} {
        set pitch $::env(BAND_STRAP_PITCH)
      }
    }
    lappend offsets [expr {floor($position / 0.5) * 0.5}]
    set position [expr {$position + max($pitch, $pair + $::env(STRAP_SPACING))}]
  }
  return $offsets
}

set dense_y {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend dense_y [to_um [expr {[$box yMin] - [$core yMin]}]] [to_um [expr {[$box yMax] - [$core yMin]}]]
  }
}
set margin [um $::env(KEEPOUT_STRAP_MARGIN)]
lappend dense_y [to_um [expr {$keepout_y0 - [$core yMin] - $margin}]] [to_um [expr {$keepout_y0 - [$core yMin]}]]
set dense_x [list [to_um [expr {$keepout_x0 - [$core xMin] - $margin}]] [to_um [expr {$keepout_x0 - [$core xMin]}]]]

set horizontal [strap_offsets [to_um [$core dy]] $dense_y]
set vertical [strap_offsets [to_um [$core dx]] $dense_x]

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSET)
add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
foreach offset $vertical {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $offset -number_of_straps 1 -extend_to_core_ring
}
foreach offset $horizontal {
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $offset -number_of_straps 1 -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and TopMetal1 picks the straps up.
define_pdn_grid -name sram_grid -macro -cells [list $::env(STATE_SRAM) $::env(PROFILE_SRAM)] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
set tech [ord::get_db_tech]

# RING REPAIR
# pdngen drops the inner ring's TopMetal2 side along the keep-out, although it runs 2 um outside the core there, and
# the northeast VSS pad then lands on no ring. Gaps between pieces of one ring side are closed again.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  array unset pieces
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] >= [$box getDY]} {
        lappend pieces($layer,x,[$box yMin],[$box yMax]) [list [$box xMin] [$box xMax]]
      } else {
        lappend pieces($layer,y,[$box xMin],[$box xMax]) [list [$box yMin] [$box yMax]]
      }
    }
  }
  set swire NULL
  foreach key [array names pieces] {
    lassign [split $key ,] layer axis low high
    set reach 0
    foreach span [lsort -integer -index 0 $pieces($key)] {
      lassign $span start end
      if {$reach > 0 && $start > $reach} {
        if {$swire eq "NULL"} {
          set swire [odb::dbSWire_create $net ROUTED]
        }
        if {$axis eq "x"} {
          odb::dbSBox_create $swire [$tech findLayer $layer] $reach $low $start $high RING
        } else {
          odb::dbSBox_create $swire [$tech findLayer $layer] $low $reach $high $start RING
        }
        puts [format "%s ring on %s closed from %.3f to %.3f um" $net_name $layer [to_um $reach] [to_um $start]]
      }
      set reach [expr {max($reach, $end)}]
    }
  }
}

# PAD CONNECTIONS
# pdngen joins the ring to the supply bus of every pad on the east and west sides only, and never to the supply pads
# themselves, so each core supply pad gets its own straps here. Sides are handled in a frame of distance along the
# side and distance out from the core edge.
set cut [$tech findVia TopVia2EWNS]
set cut_pitch [um 2.0]
set cut_margin [um 1.0]
set clearance [um 2.0]
set finger_width [um $::env(PAD_STRAP_WIDTH)]
set finger_gap [um $::env(PAD_STRAP_GAP)]

proc side_of {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Converts a box to {along0 along1 out0 out1} on the given side, and back.
proc to_side {side x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  switch $side {
    west  {return [list $y0 $y1 [expr {[$core xMin] - $x1}] [expr {[$core xMin] - $x0}]]}
    east  {return [list $y0 $y1 [expr {$x0 - [$core xMax]}] [expr {$x1 - [$core xMax]}]]}
    south {return [list $x0 $x1 [expr {[$core yMin] - $y1}] [expr {[$core yMin] - $y0}]]}
    north {return [list $x0 $x1 [expr {$y0 - [$core yMax]}] [expr {$y1 - [$core yMax]}]]}
  }
}

proc from_side {side a0 a1 d0 d1} {
  set core [[ord::get_db_block] getCoreArea]
  switch $side {
    west  {return [list [expr {[$core xMin] - $d1}] $a0 [expr {[$core xMin] - $d0}] $a1]}
    east  {return [list [expr {[$core xMax] + $d0}] $a0 [expr {[$core xMax] + $d1}] $a1]}
    south {return [list $a0 [expr {[$core yMin] - $d1}] $a1 [expr {[$core yMin] - $d0}]]}
    north {return [list $a0 [expr {[$core yMax] + $d0}] $a1 [expr {[$core yMax] + $d1}]]}
  }
}

proc ring_span {net side layer} {
  set core [[ord::get_db_block] getCoreArea]
  set length [expr {$side in {west east} ? [$core dy] : [$core dx]}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [to_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 a1 d0 d1
      if {$d0 > 0 && $a1 - $a0 > $length / 2} {
        return [list $d0 $d1]
      }
    }
  }
  fail "no [$net getName] ring on $layer along the $side side"
}

proc place_cuts {swire cut pitch margin x0 y0 x1 y1} {
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      odb::dbSBox_create $swire $cut [expr {$x / 5 * 5}] [expr {$y / 5 * 5}] STRIPE
    }
  }
}

# Splits a span into fingers no wider than width, gap apart.
proc fingers {a0 a1 width gap} {
  set count [expr {int(ceil(double($a1 - $a0 + $gap) / ($width + $gap)))}]
  set finger [expr {($a1 - $a0 - ($count - 1) * $gap) / $count / 10 * 10}]
  set spans {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$a0 + $index * ($finger + $gap)}]
    lappend spans [list $start [expr {$start + $finger}]]
  }
  return $spans
}

# Along-side intervals of a strap that keep clear of every shape on the strap's layer but its own ring. A pad strap
# that merged with a core strap of its own net would leave a notch at its finger gaps, and its cuts would overlap
# the core strap's via array on the ring.
proc free_intervals {nets side layer a0 a1 d0 d1 clearance} {
  set blocked {}
  foreach swire [concat {*}[lmap net $nets {$net getSWires}]] {
    foreach box [$swire getWires] {
      if {[$swire getNet] eq [lindex $nets 0] && [$box getWireShapeType] eq "RING"} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne $layer && [[$via getBottomLayer] getName] ne $layer} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [to_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b0 b1 e0 e1
      if {$e1 + $clearance > $d0 && $e0 - $clearance < $d1 && $b1 + $clearance > $a0 && $b0 - $clearance < $a1} {
        lappend blocked [list [expr {$b0 - $clearance}] [expr {$b1 + $clearance}]]
      }
    }
  }
  set free {}
  set start $a0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span b0 b1
    if {$b0 > $start} {
      lappend free [list $start [expr {min($b0, $a1)}]]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$start < $a1} {
    lappend free [list $start $a1]
  }
  return $free
}

foreach {master net_name other_name pin_name pin_layer} {
    sg13g2_IOPadVdd VDD VSS vdd TopMetal2
    sg13g2_IOPadVss VSS VDD vss TopMetal1} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set side [side_of $inst]
    set ring_layer [expr {$side in {west east} ? "TopMetal1" : "TopMetal2"}]
    lassign [ring_span $net $side $ring_layer] ring_d0 ring_d1
    lassign [ring_span $other $side $ring_layer] other_d0 other_d1
    set crossing [expr {$other_d0 > $ring_d1}]
    set strap_layer [expr {$crossing ? ($ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1") : $pin_layer}]

    # Core-side pin of the pad, as depth into the pad from its core edge and span along it
    set master_height [[$inst getMaster] getHeight]
    set depth0 $master_height
    set depth1 0
    set span0 [[$inst getMaster] getWidth]
    set span1 0
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $pin_layer ||
            [$box yMin] < $master_height / 2} {
          continue
        }
        set depth0 [expr {min($depth0, $master_height - [$box yMax])}]
        set depth1 [expr {max($depth1, $master_height - [$box yMin])}]
        set span0 [expr {min($span0, [$box xMin])}]
        set span1 [expr {max($span1, [$box xMax])}]
      }
    }
    if {$depth1 <= $depth0} {
      fail "[$inst getName] has no core-side $pin_name pin on $pin_layer"
    }
    set pad_box [$inst getBBox]
    lassign [to_side $side [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] pad_a0 pad_a1 pad_d0
    set pin_d0 [expr {$pad_d0 + $depth0}]
    set pin_d1 [expr {$pad_d0 + $depth1}]
    set strap_a0 [expr {$pad_a0 + $span0}]
    set strap_a1 [expr {$pad_a0 + $span1}]

    set swire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set intervals [free_intervals [list $net $other] $side $strap_layer $strap_a0 $strap_a1 $ring_d0 $pin_d1 \
      $clearance]
    foreach interval $intervals {
      lassign $interval a0 a1
      if {$a1 - $a0 < 6 * $cut_pitch} {
        continue
      }
      foreach finger [fingers $a0 $a1 $finger_width $finger_gap] {
        lassign $finger f0 f1
        odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}[from_side $side $f0 $f1 $ring_d0 $pin_d1] STRIPE
        if {$strap_layer ne $ring_layer} {
          place_cuts $swire $cut $cut_pitch $cut_margin {*}[from_side $side $f0 $f1 $ring_d0 $ring_d1]
        }
        if {$strap_layer ne $pin_layer} {
          place_cuts $swire $cut $cut_pitch $cut_margin {*}[from_side $side $f0 $f1 $pin_d0 $pin_d1]
        }
        incr straps
      }
    }
    if {$straps == 0} {
      fail "no room for a strap from the $net_name ring to [$inst getName]"
    }
    puts "[$inst getName]: $straps straps on $strap_layer from the $side ring"
  }
}

# KEEP-OUT
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 &&
          [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders power grid shapes inside the keep-out"
}

# GRID CHECK
foreach net {VDD VSS} {
  set error_file $stage_dir/$net.unconnected.rpt
  if {[catch {check_power_grid -net $net -floorplanning -error_file $error_file} result] || $result == 0} {
    fail "power grid check failed on $net: $result"
  }
}

set report [open $stage_dir/pdn.rpt w]
puts $report "TopMetal1 straps: [llength $vertical] pairs at offsets $vertical"
puts $report "TopMetal2 straps: [llength $horizontal] pairs at offsets $horizontal"
close $report

write_db $stage_dir/pdn.odb
