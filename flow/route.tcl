source flow/common.tcl

set stage_dir $::env(STAGE_DIR)
read_design_db $::env(GROUTE_ODB)
set block [ord::get_db_block]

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

set markers [count_lines $stage_dir/drc.rpt {^\s*violation type}]

# REPORT
# A route that leaves router markers is no result. Its database stays as route.unchecked.odb for inspection.
write_db $stage_dir/route.unchecked.odb
set report [open $stage_dir/route.rpt w]
set global_report [open $::env(GROUTE_REPORT)]
puts -nonewline $report [read $global_report]
close $global_report
puts $report "router markers $markers"
close $report
if {$markers > 0} {
  fail "$markers router markers after detailed routing"
}
file rename -force $stage_dir/route.unchecked.odb $stage_dir/route.odb
