source flow/common.tcl

read_db $::env(DECAP_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# REGIONS
# The same zones as the placement stage's: the stack's width between the state SRAMs' halos, cut by the SRAM rows.
set stack_x0 [$core xMax]
set stack_x1 [$core xMin]
set rows {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [list $::env(STATE_SRAM) $::env(PROFILE_SRAM)]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    if {$name eq $::env(STATE_SRAM)} {
      set stack_x0 [expr {min($stack_x0, [$box xMin] - [um $::env(MACRO_HALO)])}]
      set stack_x1 [expr {max($stack_x1, [$box xMax] + [um $::env(MACRO_HALO)])}]
    }
  }
}
set rows [lsort -unique -integer -index 0 $rows]
set zones {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set bottom [lindex $rows $index 1]
  set top [expr {$index + 1 < [llength $rows] ? [lindex $rows [expr {$index + 1}] 0] : [$core yMax]}]
  if {$top > $bottom} {
    lappend zones [list $bottom $top]
  }
}
if {[llength $zones] != 9} {
  fail "[llength $zones] zones between the SRAM rows, 9 expected"
}
lassign [keepout_box] keepout_x0 keepout_y0

# Zone 0 is the control band and zone 8 the north margin, which counts with the rest.
proc region_of {x y} {
  global stack_x0 stack_x1 keepout_y0 zones
  if {$x < $stack_x0} {
    return west_column
  }
  if {$x >= $stack_x1} {
    return [expr {$y >= $keepout_y0 ? "corridor" : "east_column"}]
  }
  set index 0
  foreach zone $zones {
    lassign $zone bottom top
    if {$y >= $bottom && $y < $top} {
      if {$index == 0} {
        return control_band
      }
      return [expr {$index < 8 ? "channels" : "rest"}]
    }
    incr index
  }
  return rest
}

# COUNT
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(DECAP_CELLS)} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set origin [expr {[string match DECAP_REFILL_* [$inst getName]] ? "refill" : "route"}]
  dict incr counts "$region $master $origin"
}
set handle [open $::env(DECAP_OUT) w]
puts $handle "region\tmaster\torigin\tcount"
foreach key [lsort [dict keys $counts]] {
  puts $handle "[join $key \t]\t[dict get $counts $key]"
}
close $handle
