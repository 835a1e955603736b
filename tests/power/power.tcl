# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib sg13g2_stdcell_typ_1p20V_25C
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_lib.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $::env(POWER_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

puts "SPEF [expr {$::env(POWER_SPEF) eq "" ? "no" : "yes"}]"

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design trc_chip

# CONSTRAINTS
# func.sdc holds test_mode and scan_en at 0. Clocks propagate only with
# parasitics, and without them every clock pin sees the ideal edge.
if {$::env(POWER_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_ROOT)/constraints/func.sdc

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  with_output_to_variable parasitics {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated]} {
    error "no parasitic annotation summary"
  }
}

# STANDARD CELLS
# SRAM macros and pads are left out by library, so every cell of the
# standard-cell library counts, clock-tree buffers and the clock gate included.
# Bond pads, pad fillers and corners have no Liberty view and are linked as
# black boxes. They must share no net with a real cell other than a chip port.
set stdcells {}
set other 0
set physical 0
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "NULL"} {
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [get_ports -quiet [get_full_name $net]] ne ""} {
        continue
      }
      foreach neighbour [get_pins -of_objects $net] {
        if {[get_property [get_cells -of_objects $neighbour] liberty_cell] ne "NULL"} {
          error "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty view and drives or loads [get_full_name $net]"
        }
      }
    }
    incr physical
  } elseif {[get_name [get_property $cell library]] eq $stdcell_lib} {
    lappend stdcells $inst
  } else {
    incr other
  }
}
puts "CELLS standard [llength $stdcells] macros_and_pads $other without_view $physical"

# POWER GROUPS AND OWNERS
# Each cell with a Liberty view gets the group that report_power gives it: the
# macro and pad libraries first, then the clock network (every output on a
# clock), then registers. A cell that the flow inserted at the top level
# (place*, hold*, fanout_tree_*, clkbuf_*) is owned by the first cell of the
# design that drives it, so that repair buffers count with their unit.
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set owners {}
proc owner {inst} {
  global owners
  set name [get_full_name $inst]
  if {[dict exists $owners $name]} {
    return [dict get $owners $name]
  }
  set owner (top)
  set visited {}
  set current $inst
  while {1} {
    set current_name [get_full_name $current]
    if {[string match u_core.* $current_name] || [string match u_pad_* $current_name]} {
      set owner $current_name
      break
    }
    if {$current_name in $visited} {
      break
    }
    lappend visited $current_name
    set driver ""
    foreach pin [get_pins -of_objects $current -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        break
      }
      set driver ""
    }
    if {$driver eq ""} {
      break
    }
    set current [get_cells -of_objects $driver]
  }
  dict set owners $name $owner
  return $owner
}

set classes {}
set gates {}
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set library [get_name [get_property $cell library]]
  set outputs 0
  set clock_outputs 0
  set clock_input 0
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      incr outputs
      if {[sta::is_clock $pin]} {
        incr clock_outputs
      }
    } elseif {$direction eq "input" && [sta::is_clock $pin]} {
      set clock_input 1
    }
  }
  if {[string match RM_IHPSG13_* $library]} {
    set group macro
  } elseif {[string match sg13g2_io_* $library]} {
    set group pad
  } elseif {$outputs > 0 && $clock_outputs == $outputs} {
    set group clock
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set group sequential
  } else {
    set group combinational
  }
  if {[string match sg13g2_*lgcp_* [get_name $cell]]} {
    lappend gates $inst
  }
  lappend classes $inst $group [owner $inst] $clock_input
}
puts "CLASSES [expr {[llength $classes] / 4}] clock_gates [llength $gates]"

# GATED REGISTERS
# Register clock pins reached from a gate's GCLK through buffers and inverters
# of the tree.
set register_clocks [all_registers -edge_triggered -clock_pins]
set behind {}
foreach gate $gates {
  set count 0
  set pending [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$} $master]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {$load in $register_clocks} {
        incr count
      }
    }
  }
  dict set behind [get_full_name $gate] $count
}
set gated 0
foreach gate $gates {
  incr gated [dict get $behind [get_full_name $gate]]
}
puts "GATED register_clock_pins $gated of [llength $register_clocks]"

# PARASITIC COVERAGE
# Ports, pad pins and drivers without a load may lack parasitics, every other
# standard-cell driver must have them.
if {$::env(POWER_SPEF) ne ""} {
  set missing 0
  foreach line [split $parasitics \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "unannotated driver $name not found"
    }
    if {[get_property [get_cells -of_objects $pin] liberty_cell] eq "NULL"} {
      continue
    }
    set library [get_name [get_property [get_property [get_cells -of_objects $pin] liberty_cell] library]]
    # The tree's dummy loads (clkload*) leave their output unconnected, which OpenSTA gives as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$library eq $stdcell_lib && $net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
      incr missing
      puts "no parasitics on the net of $name"
    }
  }
  puts "PARASITICS unannotated_drivers $unannotated standard_cell_drivers_missing $missing"
}

# SLEWS
# Internal power is read from tables that end at the library's transition
# limit, so a slew beyond it, such as on a clock net without its tree, would be
# extrapolated. Pins of an ideal clock are skipped, because power takes the
# ideal edge there.
set liberty [open $kit/sg13g2_stdcell/lib/$stdcell_lib.lib]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $liberty] -> slew_limit]} {
  error "no default_max_transition in $stdcell_lib"
}
close $liberty
set worst_slew 0.0
set worst_pin none
set over_limit 0
foreach inst $stdcells {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_ideal_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over_limit
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "SLEW worst_ns %.3f limit_ns %.4f over_limit %d pin %s" $worst_slew $slew_limit $over_limit $worst_pin]

set pins [get_pins *]
set ports [get_ports *]

proc measure {name file} {
  global pins ports stdcells unit_power classes gates behind

  # Activities of the previous file are cleared, so that a file that misses
  # pins cannot borrow the figures of the one before.
  foreach pin $pins {
    sta::unset_power_pin_activity $pin
  }
  foreach port $ports {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }

  read_saif -scope dut $file
  with_output_to_variable annotation {
    report_activity_annotation
  }
  puts -nonewline $annotation
  set annotated 0
  set counted 0
  foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      error "unparsed activity annotation line: $line"
    }
    if {$origin eq "saif"} {
      set annotated $count
    }
    incr counted $count
  }
  puts [format "ANNOTATED %s %d %d" $name $annotated $counted]

  report_power -digits 6

  # INSTANCE TABLE
  # Every cell with a Liberty view, pads and SRAMs included, for the tables of
  # power by unit and group.
  set scene [sta::cmd_scene]
  set table [open $::env(POWER_TABLES)/$name.instances.tsv w]
  puts $table "instance\tcell\tgroup\towner\tclock_input\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach {inst group owner clock_input} $classes {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $group $owner $clock_input \
      {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table

  # CLOCK GATES
  # The enable rate is the fraction of the window in which GATE is high, the
  # SAIF's T1 over its duration.
  foreach gate $gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set test [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]
    lassign [get_property $enable activity] enable_density enable_duty enable_origin
    lassign [get_property $test activity] test_density test_duty test_origin
    puts [format "GATE %s %s enable_duty %.6f enable_origin %s test_duty %.6f test_origin %s registers %d" \
      $name [get_full_name $gate] $enable_duty $enable_origin $test_duty $test_origin \
      [dict get $behind [get_full_name $gate]]]
  }

  set sum {0.0 0.0 0.0 0.0}
  foreach inst $stdcells {
    set power [sta::instance_power $inst $scene]
    set sum [lmap a $sum b $power {expr {$a + $b}}]
    set path [split [get_name $inst] .]
    if {[llength $path] > 2} {
      set unit [join [lrange $path 0 1] .]
    } elseif {[llength $path] == 2} {
      set unit [lindex $path 0]
    } else {
      set unit (top)
    }
    set key $unit,$name
    if {![info exists unit_power($key)]} {
      set unit_power($key) 0.0
    }
    set unit_power($key) [expr {$unit_power($key) + [lindex $power 3]}]
  }
  lassign $sum internal switching leakage total
  puts [format "STDCELL %s internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f" \
        $name [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

# ACTIVITIES
measure sustained $::env(POWER_SUSTAINED)
measure virus $::env(POWER_VIRUS)

# UNITS
puts [format "%-28s %12s %12s" unit sustained_mw virus_mw]
foreach key [lsort [array names unit_power *,sustained]] {
  set unit [lindex [split $key ,] 0]
  puts [format "%-28s %12.3f %12.3f" $unit [expr {$unit_power($unit,sustained) * 1e3}] \
        [expr {$unit_power($unit,virus) * 1e3}]]
}
puts "UNITS END"
