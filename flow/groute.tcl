source flow/common.tcl
source flow/clock_repair.tcl
source flow/macro_diodes.tcl

set stage_dir $::env(STAGE_DIR)

# TIMING VIEWS
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_PADS_SLOW) $::env(LIB_MACROS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(LIB_PADS_FAST) $::env(LIB_MACROS_FAST)] {
  read_liberty -corner fast $lib
}
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(BACKEND_DONT_USE)

# With both corners in one session, the generated clocks mix the two corners' latencies up to their source pins.
# det_data then misses setup by up to 1 ns, where the slow corner alone gives 3.9 ns to spare, and the registers
# behind the clock gate miss hold by 1.5 to 5 ns. Repair would spend itself on these, so they are checked one corner
# at a time instead.
set_false_path -to [get_ports {det_data[*]}]
set_false_path -hold -to [get_clocks det_launch]
set block [ord::get_db_block]

proc slack_summary {} {
  return [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# MACRO PIN DIODES
# Diodes go beside the SRAMs' pins and the gates they drive before any route exists (see flow/macro_diodes.tcl).
lassign [add_macro_pin_diodes $::env(ANTENNA_DIODE) MACRO_DIODE_ $::env(MACRO_PIN_HALO)] diode_inputs diode_loads
detailed_placement
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement after the macro pin diodes: $result"
}
supply_connections
set diode_summary "macro pin diodes: $diode_inputs beside SRAM inputs, $diode_loads beside gates that SRAMs drive"
puts $diode_summary

# GLOBAL ROUTE
# TopMetal1 and TopMetal2 carry supply only. The adjustments keep Metal2 and Metal3 free enough for pin access,
# which shortens detailed routing more than it lengthens wires.
set_routing_layers -signal $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 100} result]} {
  fail "global route: $result"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set global_summary [slack_summary]
puts "after global route: $global_summary"

# CLOCK-PIN SLEW
# Leaf nets that pass around an SRAM are far longer routed than placement estimates them. On the global route of
# commit ab27613 the collar registers of state banks 2, 4 and 6 read 0.2 to 0.39 ns of slow-corner slew where the
# clock-tree stage had estimated 0.08 to 0.09 ns, and the sign-off measured up to 337.5 ps at the typical corner
# against 150 ps. The same repair as in the clock-tree stage runs here on the global route's estimates.
set port_clock_pins [port_register_clock_pins $::env(PORT_REGISTER_PORTS)]
set route_slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  # insert_buffer looks for a legal site through the detailed placer, which stopped on signal 8 when it had not run
  # in this session.
  detailed_placement
  set added [buffer_slow_clock_pins $::env(CTS_PIN_SLEW) $port_clock_pins clock_route_repair]
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_clock$round.rpt
  estimate_parasitics -global_routing
  incr route_slew_buffers $added
  if {$added == 0} {
    break
  }
}

# REPAIR AT GLOBAL ROUTE
if {$::env(ROUTE_REPAIR)} {
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_ARGS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_HOLD_ARGS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt
  estimate_parasitics -global_routing
}
set repaired_summary [slack_summary]
lassign [clock_pin_slew $::env(CTS_PIN_SLEW)] worst_pin_slew pins_over
set clock_summary [format "clock repair: %d buffers for pin slew; worst clock-pin slew %.3f ns (slow), %d pins over %s ns" \
  $route_slew_buffers $worst_pin_slew $pins_over $::env(CTS_PIN_SLEW)]
puts $clock_summary
set overflow 0
foreach file [glob -nocomplain $stage_dir/congestion*.rpt] {
  incr overflow [count_lines $file {^\s*violation type}]
}
if {$overflow > 0} {
  fail "global route left $overflow overflowing edges, see $stage_dir/congestion.rpt"
}

# ANTENNAS
# Diodes go in before detailed routing, where they cost only an incremental global route.
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement after antenna repair: $result"
}
supply_connections
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/global_setup.rpt

# REPORT
write_db $stage_dir/groute.odb
set report [open $stage_dir/groute.rpt w]
puts $report $diode_summary
puts $report "after global route: $global_summary (global route parasitics)"
puts $report "after repair:       $repaired_summary (global route parasitics)"
puts $report "$clock_summary (global route parasitics)"
puts $report "overflowing edges $overflow"
close $report
