source flow/common.tcl

set stage_dir $::env(STAGE_DIR)

# TIMING VIEWS
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_PADS_SLOW) $::env(LIB_MACROS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(LIB_PADS_FAST) $::env(LIB_MACROS_FAST)] {
  read_liberty -corner fast $lib
}
read_db $stage_dir/func.odb
set ::clock_tree_built 1
set ::env(SDC) $::env(SHIFT_SDC)
read_constraints
set_dont_use $::env(BACKEND_DONT_USE)

# SHIFT HOLD
# The tester drives rst_n, tach, wrap_end and the SPI inputs with no minimum delay against clk, so their first
# registers need delay in front of them that the functional constraints do not ask for.
estimate_parasitics -placement
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_HOLD_ARGS)
detailed_placement
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement: $result"
}
supply_connections

# REPORT
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/shift_hold.rpt
set report [open $stage_dir/cts.rpt a]
puts $report [format "shift mode:     hold WNS %.3f ns before, %.3f ns after repair (both corners)" $before \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

write_db $stage_dir/cts.odb
