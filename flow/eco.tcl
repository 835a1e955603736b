source flow/common.tcl
source flow/room.tcl

set stage_dir $::env(STAGE_DIR)

# TIMING VIEWS
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_PADS_SLOW) $::env(LIB_MACROS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(LIB_PADS_FAST) $::env(LIB_MACROS_FAST)] {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(BACKEND_DONT_USE)
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]

# With both corners in one session, the generated clocks mix the two corners' latencies up to their source pins, so
# det_data and the registers behind the output clock gate are judged one corner at a time by the sign-off.
set_false_path -to [get_ports {det_data[*]}]
set_false_path -hold -to [get_clocks det_launch]

# An instance named in a report. Reports print names without the escapes that the database keeps before brackets.
proc reported_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Pins (dbITerms) over their slew or capacitance limit, leaving out the pads, whose pins carry the board's load.
proc core_electrical_violations {} {
  set file $::env(STAGE_DIR)/electrical.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set block [ord::get_db_block]
  set found {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      fail "unread line in the electrical report: $line"
    }
    set inst [reported_inst $inst_name]
    if {$inst eq "NULL"} {
      fail "no instance $inst_name from the electrical report"
    }
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      fail "no pin $pin_name on $inst_name from the electrical report"
    }
    dict set found $iterm 1
  }
  close $stream
  return [dict keys $found]
}

proc slack_summary {} {
  set pins [core_electrical_violations]
  return [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d core pins over slew or capacitance" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $pins]]
}

# Repair leaves some long nets over the slew limit with their weak driver, because it buffers on its own estimate
# of the net (state bank 2's A_DIN[42] to [44], three sg13g2_buf_2 at 420 um around the macro, 0.78 ns against
# 0.595 ns on the extraction of commit ad4d50f). Buffers and inverters that drive a pin still over its limit are
# sized up to ECO_STRONG_BUFFER and ECO_STRONG_INVERTER. Returns the number of cells sized.
proc size_up_drivers {pins} {
  set sized {}
  foreach iterm $pins {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set strong $::env(ECO_STRONG_BUFFER)
    } elseif {[string match sg13g2_inv_* $master]} {
      set strong $::env(ECO_STRONG_INVERTER)
    } else {
      continue
    }
    if {$master ne $strong && ![dict exists $sized [$inst getName]]} {
      replace_cell [get_cells [$inst getName]] $strong
      dict set sized [$inst getName] 1
    }
  }
  return [dict size $sized]
}

# Setup repair could not buffer some weak drivers of long nets (RSZ-0075, makeBufferedNet failed), such as the
# sg13g2_nand3b_1 on state bank 6's A_WEN path with 0.91 ns of slew and 1.02 ns of delay on the route of commit
# 3d5ca11. On the worst setup paths, each gate other than a buffer or inverter whose output slew exceeds
# ECO_SLOW_STAGE_SLEW gets ECO_STAGE_BUFFER beside it, driving all its loads. Returns the number of buffers.
proc buffer_slow_stages {} {
  set file $::env(STAGE_DIR)/slow_stages.rpt
  sta::redirect_file_begin $file
  report_checks -path_delay max -slack_max 0 -group_path_count $::env(ECO_STAGE_PATHS) -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  set block [ord::get_db_block]
  set drivers {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+ [v^] (\S+)/(\S+) \((\S+)\)$} $line -> slew inst_name pin_name master]} {
      continue
    }
    if {$slew <= $::env(ECO_SLOW_STAGE_SLEW) || [regexp {^sg13g2_(buf|inv|IOPad|slgcp|lgcp)} $master]} {
      continue
    }
    set inst [reported_inst $inst_name]
    if {$inst eq "NULL"} {
      fail "no instance $inst_name from $file"
    }
    dict set drivers [$inst getName] [list $inst $pin_name]
  }
  close $stream
  set count 0
  dict for {name entry} $drivers {
    lassign $entry inst pin_name
    set net [[$inst findITerm $pin_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set buffer eco_stage_$count
    insert_buffer -buffer_cell $::env(ECO_STAGE_BUFFER) -load_pins $loads -location [list [to_um $x] [to_um $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr count
  }
  return $count
}

proc extracted_timing {name} {
  set ::env(EXTRACT_ODB) $::env(STAGE_DIR)/$name.odb
  set ::env(EXTRACT_SPEF) $::env(STAGE_DIR)/$name.spef
  write_db $::env(EXTRACT_ODB)
  if {[catch {exec openroad -no_init -exit flow/extract.tcl > $::env(STAGE_DIR)/$name.extract.log 2>@1} result]} {
    fail "extraction of $name: $result"
  }
  file delete $::env(EXTRACT_ODB)
  foreach corner {slow fast} {
    set scaled $::env(STAGE_DIR)/$name.$corner.spef
    scale_spef $::env(EXTRACT_SPEF) $scaled $::env(CAP_SCALE_$corner)
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  return [slack_summary]
}

# The resizer buffers a net along its global route, and it stops with RSZ-0074 on a net whose route does not reach
# every pin. That stopped the third pass of the eco stage of commit f8ff3df (a lane net whose route reached 1
# of its 4 pins). The step then ends there, the pass goes on with the changes made so far, and the report names the step.
# Any other error stops the stage.
proc resizer_step {label args} {
  suppress_message RSZ 74
  set failed [catch {{*}$args} message]
  unsuppress_message RSZ 74
  if {!$failed} {
    return {}
  }
  if {![string match *RSZ-0074* $message]} {
    fail "$label repair: $message"
  }
  puts "$label repair stopped: $message"
  return [list $label]
}

set route_args [list -output_drc $stage_dir/drc.rpt -verbose 1]
if {$::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set_routing_layers -signal $::env(ROUTING_LAYERS)

# The incremental route can stall on a crowded corner. In the eco stage of commit 63b4200 it kept 54 markers through
# the last six of its ten iterations at the south-east corner of state bank 0, where the control band's nets turn
# around the macro. The nets named in the markers then lose their wires and are routed again, up to ECO_ROUTE_RETRIES
# times.
proc route_changes {route_args} {
  set block [ord::get_db_block]
  detailed_route {*}$route_args
  for {set retry 0} {$retry < $::env(ECO_ROUTE_RETRIES)} {incr retry} {
    set handle [open $::env(STAGE_DIR)/drc.rpt]
    set names [regexp -all -inline {net:(\S+)} [read $handle]]
    close $handle
    set nets {}
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        fail "no net $name from the router's marker report"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    puts "route retry $retry: [dict size $nets] nets in the router's markers routed again"
    incr ::route_retries
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route {*}$route_args
  }
}
set route_retries 0

# Every instance's master and location, so that new, resized and moved cells can be found after a repair.
proc snapshot {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $result
}

# New, resized and moved cells
proc changed_insts {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# New and resized cells get room beside their places (flow/room.tcl), and the detailed placer then legalizes those
# that found none, with every other cell locked. The cells moved and the changed ones have their wires taken out, and the router connects
# them again. The largest move of a new or resized cell, from the nearest row site to where the repair put it, and of
# any other cell are kept for the report.
set free_legalizations 0
set room_unplaced 0
set largest_move(changed) {0 -}
set largest_move(other) {0 -}
proc legalize_and_reroute {before route_args} {
  set block [ord::get_db_block]
  set changed [changed_insts $before]
  set entries {}
  foreach inst $changed {
    dict set entries [$inst getName] [$inst getLocation]
  }
  lassign [make_room $changed] placed unplaced removed starts
  incr ::room_unplaced [llength $unplaced]
  set changed_names {}
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set unplaced_names {}
  foreach name $unplaced {
    dict set unplaced_names $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $unplaced_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A cell that finds no place among the locked ones is legalized again with every cell free, and the cells that move
  # are rerouted below with the rest. The placer reports that first failure (DPL-0036) as an error, which the stage's
  # log check would stop on, so the message is held back and the fallback is counted in the report.
  suppress_message DPL 36
  set legalized [expr {![catch {detailed_placement}]}]
  unsuppress_message DPL 36
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legalized} {
    incr ::free_legalizations
    detailed_placement
  }
  supply_connections
  if {[catch {check_placement -verbose} result]} {
    fail "illegal placement after repair: $result"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed_names $name]} {
      set kind changed
      set from [expr {[dict exists $starts $name] ? [dict get $starts $name] : [dict get $entries $name]}]
    } elseif {[dict exists $before $name]} {
      set kind other
      set from [lindex [dict get $before $name] 1]
    } else {
      continue
    }
    lassign $from x0 y0
    lassign [$inst getLocation] x y
    set move [to_um [expr {abs($x - $x0) + abs($y - $y0)}]]
    if {$move > [lindex $::largest_move($kind) 0]} {
      set ::largest_move($kind) [list $move [plain_name $inst]]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The closing repair's incremental route gave its new nets different guides in two builds of commit ebd4756 from
  # the same routed database (386,721 and 386,694 guides at the next detailed route). It runs on one thread here, which
  # rules out thread scheduling inside the router. A new session from a checkpoint repeated on 1 and 4 threads, so the
  # cause may lie in the router's state carried through the session instead (run record "Eco stage repeatability").
  set_thread_count 1
  global_route -end_incremental
  set_thread_count $::env(THREADS)
  # A net without a guide would be left unrouted by the detailed router.
  set unguided {}
  foreach net [dict values $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    fail "[llength $unguided] changed nets have no route guide after the incremental global route: [lrange $unguided 0 9]"
  }
  route_changes $route_args
  return [list [llength $changed] $removed [dict size $nets]]
}

# ANTENNA REPAIR
# The decap cells close every gap in the rows before the route, so a diode finds room only where the decaps beside
# the pin that needs it are taken out. The router then connects the diodes, and the finish stage fills what they
# leave with plain fill.
proc clear_decaps {report_file reach} {
  set block [ord::get_db_block]
  set handle [open $report_file]
  set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+} [read $handle]]
  close $handle
  set sinks {}
  foreach {match inst_name} $pins {
    set inst [reported_inst $inst_name]
    if {$inst eq "NULL"} {
      fail "no instance $inst_name from $report_file"
    }
    lappend sinks $inst
  }
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      lappend decaps $inst
    }
  }
  set margin [um $reach]
  set row_height [um $::env(ROW_HEIGHT)]
  set removed 0
  foreach decap $decaps {
    set box [$decap getBBox]
    foreach sink $sinks {
      set sink_box [$sink getBBox]
      if {[$box xMax] > [$sink_box xMin] - $margin && [$box xMin] < [$sink_box xMax] + $margin &&
          [$box yMax] > [$sink_box yMin] - $row_height && [$box yMin] < [$sink_box yMax] + $row_height} {
        odb::dbInst_destroy $decap
        incr removed
        break
      }
    }
  }
  return [list [llength $sinks] $removed]
}

# Each net of an antenna report with the pins (dbITerms) under which a ratio is violated.
proc antenna_violations {report_file} {
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      set inst [reported_inst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        fail "no pin $inst_name/$pin_name from $report_file"
      }
      set pin [$inst findITerm $pin_name]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        fail "a violation without its pin in $report_file: $line"
      }
      dict set found $net $pin 1
    }
  }
  return $found
}

# A net that a diode did not clear in the round before gets a buffer beside each violating pin, so that its long
# wire ends on the larger gate of ANTENNA_BUFFER. A diode left net21020 at a ratio of 218.8 on Metal2 for two rounds
# (the eco stage of commit 63b4200), with its wire ending on a hold delay cell of 0.109 um2 of gate.
set antenna_buffer_count 0
proc buffer_antenna_pins {pins} {
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set name antenna_buffer_$::antenna_buffer_count
    incr ::antenna_buffer_count
    insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_net
  }
}

# TIE CELLS AT THE SRAM PINS
# Placement puts the tie cells of the SRAMs' byte-mask and delay pins beside their pins and holds them there, but its
# legalization leaves a few in crowded rows up to 36 um away. Each one farther than TIE_REACH goes back beside its
# pin, outside the pin-side halo, and only their nets are routed again.
proc far_ties {reach} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(TIE_CELLS)} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > [um $reach]} {
      lappend result [list $inst [lindex $loads 0]]
    }
  }
  return $result
}

set before [snapshot]
set far [far_ties $::env(TIE_REACH)]
set tie_log "tie cells at SRAM pins: [llength $far] moved"
if {[llength $far] > 0} {
  # The incremental router sees only moves made after it starts.
  global_route -start_incremental
  foreach pair $far {
    lassign $pair inst pin
    # Placement leaves these cells FIRM, and legalization would not move them off the cells they land on.
    $inst setPlacementStatus PLACED
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - [um $::env(MACRO_PIN_HALO)] - [um $::env(ROW_HEIGHT)]}]
    } else {
      set y [expr {[$box yMax] + [um $::env(MACRO_PIN_HALO)]}]
    }
    $inst setLocation $pin_x $y
  }
  lassign [legalize_and_reroute $before $route_args] changed removed rerouted
  append tie_log ", $removed decap cells removed, $rerouted nets rerouted, [llength [far_ties $::env(TIE_REACH)]] still farther than $::env(TIE_REACH) um"
}

# TIMING ECO
# Repair on the extracted parasitics of the routed design, at the sign-off's corner scaling, then reroute only the
# nets of new and resized cells. A pass follows while setup, hold, slew or capacitance is missed, since the nets that
# a pass makes are timed without wire until the next extraction.
set routed_summary [extracted_timing routed]
set eco_log {}
for {set pass 0} {$pass < $::env(ECO_PASSES)} {incr pass} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {$setup >= 0.0 && $hold >= [sta::time_ui_sta $::env(HOLD_MARGIN)] && [llength [core_electrical_violations]] == 0} {
    break
  }
  set before [snapshot]
  global_route -start_incremental
  # The nets that repair makes are timed without wire until the next extraction, since resizer estimates and the
  # incremental global route did not work together here: with placement estimates, repair_timing stopped on
  # GRT-0703 inside the incremental route; with global-route estimates, the router's pin access crashed at the end of
  # the incremental route; and with the route started after repair, the detailed route then failed its connectivity
  # check (routed database of commit ab27613). So the passes go on while slew or capacitance is missed, and
  # sg13g2_buf_1, whose long-wire repeaters broke the slew and capacitance limits in the sign-off of commit d35277f,
  # is kept out of the repair.
  # Repair leaves constant nets alone, so test_mode, which case analysis holds low, and the nets that it decides
  # reached the reset and clock muxes across the core with 6.9 ns of slew. The case analysis is lifted for the design
  # repair only.
  # The violations are also read before repair, because the nets that repair touches lose their extracted parasitics
  # and read as unloaded after it (no driver was sized in the eco stage of commit 63b4200).
  set over [core_electrical_violations]
  # The margins are smaller than at placement, since the parasitics are extracted, and every net that repair
  # touches reads as unloaded afterwards. The setup margin covers the wire of the nets that the pass makes: on the
  # route of commit 3d5ca11 the resizer ended its passes at -0.028, -0.030 and +0.005 ns, and the extraction after
  # them read -1.857, -0.163 and -0.170 ns.
  unset_case_analysis [get_ports test_mode]
  set stops [resizer_step design repair_design {*}$::env(ECO_REPAIR_DESIGN_ARGS)]
  set_case_analysis 0 [get_ports test_mode]
  set sized [size_up_drivers [concat $over [core_electrical_violations]]]
  # Buffer removal is skipped, because its slew estimate crashed the resizer (signal 11 in
  # Resizer::stitchTrees under UnbufferMove) in the second pass of the eco stage of commit 63f56cc.
  lappend stops {*}[resizer_step setup repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_buffer_removal {*}$::env(REPAIR_SETUP_ARGS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_HOLD_ARGS)
  lassign [legalize_and_reroute $before $route_args] changed removed rerouted
  set summary [extracted_timing eco$pass]
  set stopped [expr {[llength $stops] > 0 ? " ([join $stops {, }] repair stopped on RSZ-0074)" : ""}]
  lappend eco_log "ECO pass $pass: $changed cells new or resized ($sized drivers sized up)$stopped, $removed decap cells removed, $rerouted nets rerouted, $summary"
}

# ANTENNA ROUNDS AND CLOSING REPAIR
# The rounds follow the timing ECO, because its reroutes can break the rule again on nets that a round had
# already cleared. Each round's report is named by its sequence number.
set closing_log {}
set antenna_round 0
proc antenna_rounds {route_args} {
  set stage_dir $::env(STAGE_DIR)
  set previous {}
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
    set report_file $stage_dir/antenna_round$::antenna_round.rpt
    set label "antenna round $::antenna_round"
    incr ::antenna_round
    set nets [check_antennas -report_file $report_file]
    if {$nets == 0} {
      break
    }
    set violations [antenna_violations $report_file]
    set repeated {}
    dict for {net pins} $violations {
      if {[dict exists $previous $net]} {
        lappend repeated {*}[dict keys $pins]
      }
    }
    set previous $violations
    if {[llength $repeated] > 0} {
      set before [snapshot]
      global_route -start_incremental
      # insert_buffer finds a legal site through the detailed placer, which must have run in the session.
      detailed_placement
      buffer_antenna_pins $repeated
      lassign [legalize_and_reroute $before $route_args] changed_cells removed rerouted
      lappend ::closing_log "$label: $nets nets, [llength $repeated] pins buffered on nets that a diode did not clear, $removed decap cells removed, $rerouted nets rerouted"
      continue
    }
    lassign [clear_decaps $report_file $::env(DECAP_CLEARANCE)] sinks removed
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    supply_connections
    if {[catch {check_placement -verbose} result]} {
      fail "illegal placement after $label: $result"
    }
    route_changes $route_args
    lappend ::closing_log "$label: $nets nets, $sinks pins, $removed decap cells removed"
  }
}

# A pass that buffers a long net can leave the new driver over its limit once the net is routed, and no pass
# follows the last one (state bank 2's A_DIN[42] behind a sg13g2_buf_2 290 um away, 0.88 ns against 0.595 ns, on
# the route of commit 3d5ca11). Such drivers are sized up in place after the antenna rounds, and the slow gates of
# failing setup paths are buffered. The rounds' reroutes can also leave paths under the hold margin, which the repair
# mends with hold buffers.
# The rounds' diodes, buffers and reroutes change the parasitics, so the repair reads them extracted again: on the
# eco stage of commit d322df6 the repair read the state before the rounds and found nothing, while the extraction
# after it read -0.255 ns and 12 core pins over slew or capacitance. The repair's own reroutes can break the
# antenna rule again (a net at 200.45 against 200 after the closing repair of commit 0a5668d), so rounds follow
# each repair, and the stage ends on rounds and an extraction.
for {set closing 0} {$closing < $::env(CLOSING_REPAIRS)} {incr closing} {
  antenna_rounds $route_args
  lappend closing_log "after the antenna rounds: [extracted_timing closing$closing]"
  set over [core_electrical_violations]
  set hold_met [expr {[sta::worst_slack_cmd min] >= [sta::time_ui_sta $::env(HOLD_MARGIN)]}]
  if {[llength $over] == 0 && [sta::worst_slack_cmd max] >= 0.0 && $hold_met} {
    break
  }
  if {$closing == $::env(CLOSING_REPAIRS) - 1} {
    lappend closing_log "closing repair: [llength $over] core pins over, hold margin [expr {$hold_met ? {met} : {missed}}], no repair left"
    break
  }
  set before [snapshot]
  global_route -start_incremental
  # insert_buffer finds a legal site through the detailed placer, which must have run in the session. It runs before
  # the sizing, since with the sized drivers overlapping their neighbours it would move cells with every cell free.
  detailed_placement
  set sized [size_up_drivers $over]
  set stage_buffers [buffer_slow_stages]
  set cells [llength [$block getInsts]]
  if {!$hold_met} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_HOLD_ARGS)
  }
  set hold_buffers [expr {[llength [$block getInsts]] - $cells}]
  lassign [legalize_and_reroute $before $route_args] changed removed rerouted
  lappend closing_log "closing repair $closing: [llength $over] core pins over, $sized drivers sized up, $stage_buffers slow gates buffered on failing setup paths, $hold_buffers hold buffers, $removed decap cells removed, $rerouted nets rerouted"
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

set markers [count_lines $stage_dir/drc.rpt {^\s*violation type}]
set final_summary [extracted_timing eco]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end > $stage_dir/groups.rpt

# REPORT
write_db $stage_dir/eco.unchecked.odb
set report [open $stage_dir/eco.rpt w]
puts $report "after routing:      $routed_summary (extracted; capacitance times $::env(CAP_SCALE_slow) slow, $::env(CAP_SCALE_fast) fast)"
foreach line [concat [list $tie_log] $eco_log $closing_log] {
  puts $report $line
}
puts $report "after ECO:          $final_summary (extracted; capacitance times $::env(CAP_SCALE_slow) slow, $::env(CAP_SCALE_fast) fast)"
puts $report "legalizations with every cell free $::free_legalizations, route retries $::route_retries"
puts $report [format "largest legalization move: %.2f um of a new or resized cell (%s), %.2f um of another cell (%s), %d cells without room within reach" \
  {*}$largest_move(changed) {*}$largest_move(other) $room_unplaced]
puts $report "router markers $markers, antenna nets $antenna_nets"
close $report
if {$markers > 0} {
  fail "$markers router markers after the ECO routes"
}
file rename -force $stage_dir/eco.unchecked.odb $stage_dir/eco.odb
