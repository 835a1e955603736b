source flow/common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name problems {detail ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $detail"
    incr ::passed
  } else {
    puts "FAIL $name $detail"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
    if {[llength $problems] > 10} {
      puts "     ... [expr {[llength $problems] - 10}] more"
    }
    incr ::failed
  }
}

proc nearest_side {x y} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# A routed wire as a list of its segments' centre lines, each with its layer. A via counts as a point on its top layer.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer NULL
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 0} {
        set last $point
      }
      lassign $last x0 y0
      lassign $point x1 y1
      lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
        [expr {max($y0, $y1)}]]
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA && [llength $last] == 2} {
      lappend segments [list [[$decoder getTechVia] getTopLayer] {*}$last {*}$last]
    } elseif {$op == $::odb::dbWireDecoder_VIA && [llength $last] == 2} {
      lappend segments [list [[$decoder getVia] getTopLayer] {*}$last {*}$last]
    }
  }
  return $segments
}

set wired_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_nets $net [wire_segments [$net getWire]]
  }
}

# UTILIZATION
lassign [placement_utilization] cell_area free_area utilization blockages
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
set problems {}
if {$blockages == 0} {
  lappend problems "no placement blockages for halos and keep-out"
}
if {$utilization < $::env(UTILIZATION_MIN) || $utilization > $::env(UTILIZATION_MAX)} {
  lappend problems [format "utilization %.3f outside %.2f to %.2f" $utilization $::env(UTILIZATION_MIN) \
    $::env(UTILIZATION_MAX)]
}
verdict utilization $problems [format "%.3f (%.0f um2 of cells on %.0f um2 free, bounds %.2f to %.2f)" \
  $utilization $cell_area $free_area $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]
verdict placed $unplaced "([llength $unplaced] cells unplaced)"

# KEEP-OUT
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set problems {}
set expected [expr {[to_um [$core dx]] / 5.0}]
if {[to_um [expr {$keepout_x1 - $keepout_x0}]] < $expected - 0.005} {
  lappend problems [format "side %.3f um, less than a fifth of the core width (%.3f um)" \
    [to_um [expr {$keepout_x1 - $keepout_x0}]] $expected]
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
      [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set hard_blockage 1
  }
}
if {!$hard_blockage} {
  lappend problems "no placement blockage covers the keep-out"
}
foreach layer_name $::env(KEEPOUT_LAYERS) {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
        [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no routing blockage on $layer_name"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend problems "instance [$inst getName] inside"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend problems "grid shape of [$net getName] inside at ([to_um [$box xMin]], [to_um [$box yMin]])"
      }
    }
  }
}
foreach {net segments} $wired_nets {
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0} {
      lappend problems "wire of [$net getName] inside at ([to_um $x0], [to_um $y0]) on [$layer getName]"
      break
    }
  }
}
verdict keepout $problems [format "(%.3f um square at %.3f, %.3f)" [to_um [expr {$keepout_x1 - $keepout_x0}]] \
  [to_um $keepout_x0] [to_um $keepout_y0]]

# PAD ORDER
# Each pad must sit on its side in the listed order (west and east from the lower end, south and north from the
# left), and its pad pin must carry the port that its name gives, with the terminal placed on that side.
set problems {}
set signal_pins 0
foreach {side pads} [list west $::env(PADS_WEST) east $::env(PADS_EAST) south $::env(PADS_SOUTH) \
    north $::env(PADS_NORTH)] {
  set previous -1
  foreach pad $pads {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
      lappend problems "$pad missing"
      continue
    }
    set box [$inst getBBox]
    set found [nearest_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$found ne $side} {
      lappend problems "$pad on the $found side, listed on the $side side"
    }
    set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    if {$position <= $previous} {
      lappend problems "$pad out of order on the $side side"
    }
    set previous $position
    if {[regexp $::env(SUPPLY_PAD_PATTERN) $pad]} {
      continue
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
      lappend problems "$pad has no port on its pad pin"
      continue
    }
    regsub {^u_pad_} $pad {} port
    regsub {_(\d+)$} $port {[\1]} port
    set bterms [[$pad_pin getNet] getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ne $port} {
      lappend problems "$pad carries [lmap bterm $bterms {$bterm getName}], not $port"
      continue
    }
    incr signal_pins
    set bterm [lindex $bterms 0]
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set pin_side [nearest_side $center_x $center_y]
        if {$pin_side eq $side} {
          set placed 1
        }
      }
    }
    if {!$placed} {
      lappend problems "terminal $port not placed on the $side side"
    }
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$signal_pins != $ports} {
  lappend problems "$ports ports, $signal_pins of them on listed pads"
}
verdict pad_order $problems "($signal_pins signal pins)"

# MACROS
set problems [macro_problems [list $::env(STATE_SRAM) $::env(PROFILE_SRAM)]]
verdict macros $problems "(R0 or MX, on the 0.005 um and placement grids, inside the core, no overlap)"

# SCAN FLOPS
# Delay cells (dlygate) share the latches' prefix and are left out. Spare flops (spare_*) are left out of the count
# because they stand outside every chain by design, kept for metal-only ECOs.
set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {$master in $::env(SCAN_CELLS)} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl[^y]|sdl)} $master] &&
            !($master eq $::env(SCAN_LOCKUP_CELL) && [string match scan_lockup_* [$inst getName]])} {
    lappend problems "[$inst getName] is a plain $master"
  }
}
if {$scan_flops == 0} {
  lappend problems "no scan flops"
}
verdict scan_flops $problems "($scan_flops scan flops)"

# SCAN CHAINS
# Every scan flop sits on a chain from its input pad to its output pad, and the chains differ in length by at most
# one register.
source flow/scan_trace.tcl
set problems {}
set lengths {}
set traced 0
foreach entry [trace_chains] {
  lassign $entry chain start registers latches inversions
  if {$start ne "u_pad_scan_in_$chain" || $inversions % 2} {
    lappend problems "chain $chain leads back to '$start' with $inversions inversions"
  }
  lappend lengths $registers
  incr traced $registers
}
if {[llength $lengths] != $::env(SCAN_CHAINS)} {
  lappend problems "[llength $lengths] chains, $::env(SCAN_CHAINS) expected"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths $lengths differ by more than one"
}
if {$traced != $scan_flops} {
  lappend problems "the chains hold $traced of $scan_flops scan flops"
}
verdict scan_chains $problems "(lengths $lengths)"

# ROUTING LAYERS
# The flow's signal layers must end at or below the top layer that the specification allows, which counts the ports'
# bond pads on TopMetal2. The routed wires are held to the flow's own top layer by the signal_wires item.
set problems {}
set handle [open signoff/$::env(DESIGN).limits.toml]
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> allowed]} {
  lappend problems "no top_layer in the limits"
  set allowed ""
}
set highest [lindex [split $::env(ROUTING_LAYERS) -] end]
set tech [ord::get_db_tech]
set highest_layer [$tech findLayer $highest]
set allowed_layer [$tech findLayer $allowed]
if {$highest_layer eq "NULL" || $allowed_layer eq "NULL"} {
  lappend problems "unknown layer $highest or $allowed"
} elseif {[$highest_layer getRoutingLevel] > [$allowed_layer getRoutingLevel]} {
  lappend problems "signal layers $::env(ROUTING_LAYERS) end on $highest, above $allowed, which the specification allows"
}
verdict routing_layers $problems "($::env(ROUTING_LAYERS), top layer $allowed)"

# SIGNAL WIRES
# On a routed database no signal wire or via may reach above the top of the flow's routing layers. The ports' pins on
# the bond pads are TopMetal2 by the pad's own drawing and are not wires, so they are left out here.
set top_level [expr {$highest_layer eq "NULL" ? -1 : [$highest_layer getRoutingLevel]}]
set problems {}
set routed 0
foreach {net segments} $wired_nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr routed
  foreach segment $segments {
    set layer [lindex $segment 0]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] on [$layer getName]"
      break
    }
  }
}
if {$routed == 0} {
  puts "SKIP signal_wires (no routed net in $::env(CHECK_ODB))"
} else {
  verdict signal_wires $problems "($routed routed nets, top layer $highest)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
