source flow/common.tcl

set stage_dir $::env(STAGE_DIR)
read_design_db $::env(ECO_ODB)
set block [ord::get_db_block]

# FILL CELLS
# The eco stage left gaps where it took decaps out. Decaps go back only where their Metal1 keeps the spacing table's
# distance to every routed Metal1 shape and Via1 enclosure, because a decap placed blind after routing can break
# Metal1 spacing to the wires above it (M1.b). Plain fill closes the rest.
source flow/decap_refill.tcl
lassign [refill_decaps $::env(REFILL_DECAP_CELLS) DECAP_REFILL_] gap_count gap_sites refilled left_over
filler_placement $::env(FILL_CELLS)
supply_connections
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement after fill: $result"
}

# METAL FILL
density_fill -rules $::env(FILL_CONFIG)

# The keep-out must stay empty of every shape, fill included.
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set removed 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}

# SCAN CHAIN TRACE
# A broken or inverted link shows here rather than on the tester.
source flow/scan_trace.tcl
set chain_lines {}
set traced 0
foreach entry [trace_chains] {
  lassign $entry chain start registers latches inversions
  if {$start ne "u_pad_scan_in_$chain" || $inversions % 2} {
    fail "scan chain $chain leads back to '$start' with $inversions inversions"
  }
  incr traced $registers
  lappend chain_lines "scan chain $chain: $registers registers, $latches lockup latches"
}
# Spare flops are off the chains, with their scan pins tied low.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  fail "the scan chains hold $traced of $scan_flops scan flops"
}

# REPORT
set fill_cells 0
set decap_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(REFILL_DECAP_CELLS)} {
    incr decap_cells
  } elseif {[$master isFiller]} {
    incr fill_cells
  }
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![info exists fill_shapes($layer)]} {
    set fill_shapes($layer) 0
  }
  incr fill_shapes($layer)
}
set report [open $stage_dir/finish.rpt w]
puts $report "fill cells $fill_cells, decap cells $decap_cells, fill shapes removed from the keep-out $removed"
puts $report "decap refill: $gap_count gaps ($gap_sites sites) after the eco stage, [join [lmap {name count} $refilled {list $count $name}] { and }] put back"
dict for {reason label} {narrow "too narrow" metal1 "Metal1 in the way" other "other"} {
  lassign [dict get $left_over $reason] spans sites
  puts $report "decap refill: spans left to plain fill, $label: $spans ($sites sites)"
}
puts $report [format "keep-out box %.3f %.3f %.3f %.3f" [to_um $keepout_x0] [to_um $keepout_y0] [to_um $keepout_x1] \
  [to_um $keepout_y1]]
puts $report [join $chain_lines "\n"]
foreach layer [lsort [array names fill_shapes]] {
  puts $report "fill shapes on $layer: $fill_shapes($layer)"
}
close $report

# OUTPUTS
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/$::env(DESIGN).png
