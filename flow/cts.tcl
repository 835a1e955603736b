source flow/common.tcl
source flow/clock_repair.tcl

set stage_dir $::env(STAGE_DIR)

# TIMING VIEWS
# Setup is repaired at the slow corner and hold at the fast one, in one session.
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_PADS_SLOW) $::env(LIB_MACROS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(LIB_PADS_FAST) $::env(LIB_MACROS_FAST)] {
  read_liberty -corner fast $lib
}
read_db $::env(PLACE_ODB)
read_constraints
set_dont_use $::env(BACKEND_DONT_USE)

# CLOCK TREE
# The kit's Liberty limits every pin to a fanout of 8, clock pins too, so leaf clusters hold at most 8 sinks and the
# trunk gets a buffer every CTS_BUF_DISTANCE. With the clock gates' trees, the wider rules on clock nets crowded the
# global route after repair, which then took them off one net per rip-up round (GRT-0273).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr $::env(CTS_NDR) -repair_clock_nets
detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again once the tree stands, so that every clock propagates. Port delays count from the clocks at
# their pads and need no tree figure. The SDC holds test_mode low, so the mean arrival below is taken over the
# functional clock trees.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# With both corners in one session, the generated clocks mix the two corners' latencies up to their source pins.
# det_data then misses setup by up to 1 ns, where the slow corner alone gives 3.9 ns to spare, and the registers
# behind the clock gate miss hold by 1.5 to 5 ns. Repair would spend itself on these, so they are checked one corner
# at a time instead.
set_false_path -to [get_ports {det_data[*]}]
set_false_path -hold -to [get_clocks det_launch]

# FANOUT AND CLOCK-PIN SLEW
# The tree builder left two gated trees with a root buffer driving 16 buffers, against the Liberty fanout limit of 8,
# and leaf nets that reach sinks up to 1.2 mm from their buffer, where the routed clock pins saw up to 470 ps of slew
# at the typical corner against 150 ps (sign-off of commit d35277f). Each clock buffer with more than CTS_FANOUT_LIMIT
# loads hands them to new buffers, a group of at most that many nearby loads each; then each group of nearby clock
# pins whose slow-corner slew, on placement estimates, exceeds CTS_PIN_SLEW gets a buffer of its own beside it.
# Placement estimates miss the detours around the SRAMs, so the global-route stage repeats the slew repair on its own
# estimates.
set fanout_buffers 0
foreach net [clock_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $::env(CTS_FANOUT_LIMIT)} {
    continue
  }
  foreach group [pin_groups $loads $::env(CTS_FANOUT_LIMIT) 1e9] {
    buffer_group $group $::env(CTS_REPAIR_BUFFER) clock_repair
    incr fanout_buffers
  }
}

estimate_parasitics -placement
set port_clock_pins [port_register_clock_pins $::env(PORT_REGISTER_PORTS)]
set slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set added [buffer_slow_clock_pins $::env(CTS_PIN_SLEW) $port_clock_pins clock_repair]
  if {$added == 0} {
    break
  }
  incr slew_buffers $added
  estimate_parasitics -placement
}

# MACRO TREE BALANCE
# The tree builder gives the SRAMs and the clock gate a tree of their own, which reached them about 1.4 ns ahead of
# the registers without being balanced. Buffers go in front of that tree, one at a time, until the SRAM clock pins
# come within CTS_BALANCE_MARGIN of the registers' mean arrival at the slow corner, as the sign-off command's SDC
# helpers measure it.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
  }
}

proc sram_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}

set root_pins {}
set root_location {}
foreach iterm [[[[$block findInst u_pad_clk] findITerm p2c] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clkbuf_regs_* [$inst getName]]} {
    continue
  }
  lappend root_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set root_location [lmap value [$inst getLocation] {to_um $value}]
}
set register_mean [mean_clock_arrival clk slow]
set balance_buffers 0
while {$balance_buffers < $::env(CTS_BALANCE_LIMIT) && [llength $root_pins] > 0 &&
       $register_mean - [sram_arrival $sram_pins] > $::env(CTS_BALANCE_MARGIN)} {
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins $root_pins -location $root_location \
    -buffer_name clock_balance_$balance_buffers
  estimate_parasitics -placement
  incr balance_buffers
}
set balance_summary [format "registers' mean clock arrival %.3f ns, SRAMs' %.3f ns, %d balance buffers" \
  $register_mean [sram_arrival $sram_pins] $balance_buffers]
puts $balance_summary

# GATED AND FREE REGISTERS
# The tree builder puts the clock gates on the macros' tree and the free registers on a tree of their own, so the
# registers behind a gate were clocked about 0.5 ns after the free ones, and hold repair strung six delay cells into
# the lane's frequency-word to phase path. Buffers go in front of the free registers' tree, one at a time, until its
# mean arrival comes within CTS_GATED_MARGIN of the gated registers' mean at the slow corner.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  set free {}
  set gated {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising clk slow]} {
      continue
    }
    set arrival [dict get $rising clk slow]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *core_clk_regs* [[$driver getInst] getName]]} {
      lappend free $arrival
    } else {
      lappend gated $arrival
    }
  }
  if {[llength $free] == 0 || [llength $gated] == 0} {
    fail "no free or no gated registers on clk"
  }
  return [list [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]] [llength $free] [llength $gated]]
}

set free_roots {}
set free_location {}
foreach iterm [[[[$block findInst u_pad_clk] findITerm p2c] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match clkbuf_regs_* [$inst getName]]} {
    lappend free_roots [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set free_location [lmap value [$inst getLocation] {to_um $value}]
  }
}
set gated_buffers 0
lassign [register_arrivals] free_mean gated_mean
while {$gated_buffers < $::env(CTS_BALANCE_LIMIT) && [llength $free_roots] > 0 &&
       $gated_mean - $free_mean > $::env(CTS_GATED_MARGIN)} {
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins $free_roots -location $free_location \
    -buffer_name clock_free_$gated_buffers
  estimate_parasitics -placement
  incr gated_buffers
  lassign [register_arrivals] free_mean gated_mean
}
lassign [register_arrivals] free_mean gated_mean free_count gated_count
set gated_summary [format "free registers' mean clock arrival %.3f ns (%d), gated %.3f ns (%d), %d balance buffers" \
  $free_mean $free_count $gated_mean $gated_count $gated_buffers]
puts $gated_summary

proc slack_summary {} {
  return [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set tree_summary [slack_summary]
puts "after the tree: $tree_summary"
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/tree_setup.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_HOLD_ARGS)
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement: $result"
}
supply_connections

# REPORT
estimate_parasitics -placement
set repair_summary [slack_summary]
lassign [clock_pin_slew $::env(CTS_PIN_SLEW)] worst_pin_slew pins_over
set clock_repair_summary [format \
  "clock repair: %d buffers for fanout, %d for pin slew; worst clock-pin slew %.3f ns (slow, estimated), %d pins over %s ns, %d port-register clock pins left out" \
  $fanout_buffers $slew_buffers $worst_pin_slew $pins_over $::env(CTS_PIN_SLEW) [dict size $port_clock_pins]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end > $stage_dir/groups.rpt
report_clock_skew > $stage_dir/skew.rpt

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
set report [open $stage_dir/cts.rpt w]
puts $report "after the tree: $tree_summary"
puts $report "after repair:   $repair_summary (test_mode low, placement parasitics, both corners)"
puts $report "clock buffers: $buffers"
puts $report $clock_repair_summary
puts $report $balance_summary
puts $report $gated_summary
close $report

write_db $stage_dir/func.odb
