source flow/common.tcl

set view_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

# TIMING VIEWS
# One corner per session. With two loaded, the fast model takes the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# The views describe functional operation, as sign-off reads it.
set ::repair_test_paths 0
set ::clock_tree_built 1
read_constraints

# PARASITICS
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_nominal.spef
# The corner's SPEF carries the sign-off's capacitance factor for this corner in its C_UNIT line. The extraction does
# not annotate the timer, so the SPEF is read back before the slack and the delays are taken.
scale_spef $view_dir/${design}_nominal.spef $view_dir/${design}_$corner.spef $::env(CAP_SCALE_$corner)
file delete $view_dir/${design}_nominal.spef
read_spef $view_dir/${design}_$corner.spef

# SLACK AT THIS CORNER
set report [open $view_dir/$corner.rpt w]
puts $report [format "%s corner, extracted: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $view_dir/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $view_dir/${corner}_hold.rpt

# LIBERTY AND DELAYS
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
# The BIST check reads the typical figure of each triple, which write_sdf leaves empty by default.
write_sdf -no_timestamp -include_typ $view_dir/${design}_$corner.sdf

# ABSTRACT AND NETLIST
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef $view_dir/$design.lef
  # Fill cells and the bond pads, which are cover cells, have no logic and no simulation model.
  set physical_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {([$master isFiller] || [$master getType] eq "COVER") && [$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  }
  write_verilog -remove_cells $physical_masters $view_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_masters $view_dir/$design.pg.v

  # PADS AND SCAN CHAINS
  source flow/pad_list.tcl
  source flow/scan_list.tcl

  # SPARE CELLS AND REVISION PAIRS
  # Places are the lower-left corners of the cells, for the ECO that takes a spare or changes the revision.
  set block [ord::get_db_block]
  set spare_file [open $view_dir/${design}_spares.csv w]
  puts $spare_file "instance,cell,region,x,y"
  set spares 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]*)_[0-9]+_} [$inst getName] -> region]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $spare_file [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $region [to_um $x] \
      [to_um $y]]
    incr spares
  }
  if {$spares == 0} {
    fail "no spare cells in $::env(FINAL_ODB)"
  }
  for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    foreach kind {high low} {
      set name [format $::env(REVISION_CELL) $bit $kind]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        fail "no revision cell $name"
      }
      lassign [$inst getLocation] x y
      puts $spare_file [format "%s,%s,revision,%.3f,%.3f" [plain_name $inst] [[$inst getMaster] getName] \
        [to_um $x] [to_um $y]]
    }
  }
  close $spare_file
  puts "spare list: $spares spare cells, [expr {2 * $::env(REVISION_BITS)}] revision cells"
}
