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
# The sign-off setting of func.sdc holds test_mode and scan_en at 0. Clocks
# propagate only with parasitics, and without them every clock pin sees the
# ideal edge.
set ::env(SIGNOFF_MODE) 1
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
  global pins ports stdcells unit_power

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

  report_power
  set sum {0.0 0.0 0.0 0.0}
  set scene [sta::cmd_scene]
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
