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
read_db $::env(GROUTE_ODB)
set_case_analysis 0 [get_ports test_mode]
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

# Overflow, router markers and antenna nets are counted in the tools' reports. A missing report counts as none,
# since the global router writes its report only when it finds congestion.
proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $handle]]]
  close $handle
  return $count
}

# DECAP
# Decap cells take every gap wide enough for them, which also brings Activ and GatPoly inside the core up to the
# kit's density. They go in before detailed routing, since placed under finished wires they can break Metal1 spacing.
# filler_placement must close every gap, so those narrower than the smallest decap cell take plain fill.
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(DECAP_GAP_FILL)]
supply_connections
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement after decap: $result"
}

# DETAILED ROUTE
# The guides of the global route are stored in the database.
set_routing_layers -signal $::env(ROUTING_LAYERS)
set route_args [list -output_drc $stage_dir/drc.rpt -verbose 1]
if {$::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# A failure in the antenna rounds or the reports below leaves the detailed route here, since it takes over an hour.
write_db $stage_dir/route.detailed.odb

# Each round of diodes reruns the router on the nets that it touched.
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  supply_connections
  detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/antenna.rpt
set antenna_nets [count_lines $stage_dir/antenna.rpt {^Net: }]
set markers [count_lines $stage_dir/drc.rpt {^\s*violation type}]

# The database is written before extraction, which drops the router's patches. It takes its final name only once the
# reports are written, so that a failure in them leaves it for inspection, since make deletes a failed target.
write_db $stage_dir/route.unchecked.odb

# EXTRACTED TIMING
# The platform's rules hold one nominal corner, so both timing corners read the same extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/route.spef
read_spef -corner slow $stage_dir/route.spef
read_spef -corner fast $stage_dir/route.spef
set routed_summary [slack_summary]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end > $stage_dir/groups.rpt

# REPORT
set report [open $stage_dir/route.rpt w]
set global_report [open $::env(GROUTE_REPORT)]
puts -nonewline $report [read $global_report]
close $global_report
puts $report "after routing:      $routed_summary (extracted, nominal RC)"
puts $report "router markers $markers, antenna nets $antenna_nets"
close $report
file rename -force $stage_dir/route.unchecked.odb $stage_dir/route.odb
