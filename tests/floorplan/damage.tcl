read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# keepout and top_layer add a signal net with a wire inside the keep-out or on TopMetal1 in the open core. The others
# damage the placement, the macros, the pad ring or the scan cells, each for one item of make check.
proc add_wire {name layer_name x0 y0 x1 y1} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# The first instance, in the database's order, that passes a test.
proc first_inst {test} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[uplevel 1 [list apply [list inst $test] $inst]]} {
      return $inst
    }
  }
  error "no instance for $test"
}

switch $::env(DAMAGE) {
  keepout {
    set core [$block getCoreArea]
    set x [expr {[$core xMax] - 100000}]
    set y [expr {[$core yMax] - 100000}]
    add_wire damage_keepout Metal3 [expr {$x - 2000}] $y [expr {$x + 2000}] $y
  }
  top_layer {
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    add_wire damage_top_layer TopMetal1 [expr {$x - 2000}] $y [expr {$x + 2000}] $y
  }
  unplaced {
    # A logic cell loses its placement.
    set inst [first_inst {expr {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]}}]
    $inst setPlacementStatus NONE
    puts "unplaced [$inst getName]"
  }
  macro_turned {
    # An SRAM turned by a quarter, which no placement rule allows.
    set inst [first_inst {expr {[[$inst getMaster] isBlock]}}]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "turned [$inst getName]"
  }
  pads_swapped {
    # The two lowest signal or supply pads of the west side trade places.
    set core [$block getCoreArea]
    set west {}
    foreach inst [$block getInsts] {
      if {[string match u_pad_* [$inst getName]] && [[$inst getBBox] xMax] < [$core xMin]} {
        lappend west [list [[$inst getBBox] yMin] $inst]
      }
    }
    set west [lsort -integer -index 0 $west]
    lassign [lindex $west 0] - first
    lassign [lindex $west 1] - second
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    $first setLocation $x1 $y1
    $second setLocation $x0 $y0
    puts "swapped [$first getName] and [$second getName]"
  }
  plain_flop {
    # A flop without scan pins, placed at the core's lower-left corner.
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] damage_plain_flop]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    puts "added [$inst getName]"
  }
  spare_renamed {
    # A spare flop whose name no longer starts with spare_: a scan flop in no chain.
    set inst [first_inst {string match spare_*_flop0 [$inst getName]}]
    set name [$inst getName]
    $inst rename [regsub {^spare_} $name stray_]
    puts "renamed $name to [$inst getName]"
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}
write_db $::env(DAMAGE_OUT)
