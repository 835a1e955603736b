read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# One new signal net with a wire inside the keep-out, another with a wire on TopMetal1 in the open core.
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
}
write_db $::env(DAMAGE_OUT)
