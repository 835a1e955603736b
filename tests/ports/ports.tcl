source flow/common.tcl

# TIMING VIEWS
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_db $::env(PORTS_ODB)

# CONSTRAINTS
# The SDC is read as after the tree, with test_mode held low, so that port budgets count from the functional trees.
set_case_analysis 0 [get_ports test_mode]
set ::clock_tree_built 1
read_constraints

# PARASITICS
if {$::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
  set parasitics "SPEF [file tail $::env(PORTS_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF given"
}

# GROUPS
# Each port names the clock that its registers must take. det_launch starts at the output of the det_data clock gate.
# The det_clk flop is left out, because it launches on the falling edge and its phase to det_data is timed at the
# pins as a forwarded clock.
set groups {
  adc {{adc_data\[*\]} adc_clk adc_frame adc_clk}
  det {{det_data\[*\]} det_launch}
  spi {spi_mosi spi_sclk spi_miso spi_sclk}
}

# The pad's core pin for a port: p2c for an input pad, c2p for an output pad.
proc pad_core_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "pad"} {
      continue
    }
    foreach name {p2c c2p} {
      if {[$inst findITerm $name] ne "NULL"} {
        return [get_pins [$inst getName]/$name]
      }
    }
  }
  return ""
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# The first registers behind an input pad, or the last ones in front of an output pad.
proc port_registers {core_pin} {
  set found {}
  if {[get_property $core_pin direction] eq "output"} {
    set ends [get_fanout -from $core_pin -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $core_pin -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin ne "" && [lsearch -exact $found $clock_pin] < 0} {
      lappend found $clock_pin
    }
  }
  return $found
}

# The edge of the clock pin that launches Q.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Late arrival of each clock at the pin in ns, derated as the SDC sets it and counted from that clock's own edge at
# its source port.
proc clock_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found {}
  if {$edge eq ""} {
    return $found
  }
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# MEASURE
sta::worst_slack_cmd max
set block [ord::get_db_block]
set out [open $::env(PORTS_OUT) w]
puts $out "corner $::env(PORTS_CORNER)"
puts $out "parasitics $parasitics"
foreach {group ports} $groups {
  foreach {pattern clock} $ports {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      puts $out "missing $group $pattern no such port"
      continue
    }
    foreach port [lsort -dictionary $names] {
      set core_pin [pad_core_pin [$block findBTerm $port]]
      if {$core_pin eq ""} {
        puts $out "missing $group $port no sg13g2_IOPad cell on the port"
        continue
      }
      set registers [port_registers $core_pin]
      if {![llength $registers]} {
        puts $out "missing $group $port no register behind [get_full_name $core_pin]"
        continue
      }
      foreach pin $registers {
        set latencies [clock_latencies $pin]
        if {![dict exists $latencies $clock]} {
          puts $out "missing $group $port [get_full_name $pin] clocked by {[dict keys $latencies]}, $clock expected"
          continue
        }
        puts $out [format "register %s %s %s %s %.4f" $group $port [get_full_name $pin] $clock [dict get $latencies $clock]]
      }
    }
  }
}
close $out
