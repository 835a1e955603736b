source flow/scan_trace.tcl
set scan_block [ord::get_db_block]

# Returns the value that a static test-mode net takes with test_mode high, or an empty string.
proc test_mode_value {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "u_pad_test_mode"} {
      return [expr {1 ^ $inversions % 2}]
    } elseif {$master eq [lindex $::env(TIE_HIGH) 0]} {
      return [expr {1 ^ $inversions % 2}]
    } elseif {$master eq [lindex $::env(TIE_LOW) 0]} {
      return [expr {$inversions % 2}]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follows a clock pin back to the clk pad, taking at each clock mux the input that test mode selects. Returns the
# first mux or pad met, which names the clock tree as the stitching saw it, and the inversions on the way.
proc shift_clock {iterm} {
  set inversions 0
  set tree ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "u_pad_clk"} {
      return [list [expr {$tree eq "" ? "u_pad_clk" : $tree}] $inversions]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set select [test_mode_value [[$inst findITerm S] getNet]]
      if {$select eq ""} {
        fail "scan list: clock mux [plain_name $inst] has a select that test_mode does not set"
      }
      if {$tree eq ""} {
        set tree [plain_name $inst]
      }
      set net [[$inst findITerm [expr {$select ? "A1" : "A0"}]] getNet]
    } else {
      break
    }
  }
  fail "scan list: the clock of [plain_name [$iterm getInst]] does not come from the clk pad with test_mode high"
}

# Returns the inversions between the scan_en pad and a scan enable pin.
proc enable_inversions {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "u_pad_scan_en"} {
      return $inversions
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  fail "scan list: the scan enable of [plain_name [$iterm getInst]] does not come from the scan_en pad"
}

# WHOLE CHAINS
set scan_chains [trace_chains]
if {[llength $scan_chains] == 0} {
  fail "scan list: no scan output pads"
}
foreach entry $scan_chains {
  lassign $entry chain start registers latches inversions
  if {$start ne "u_pad_scan_in_$chain" || $inversions % 2} {
    fail "scan list: chain $chain leads back to '$start' with $inversions inversions"
  }
}

# CELLS IN SHIFT ORDER
# Time counts half periods of clk from the rising edge after which a bit is driven on scan_in: rising edges at even
# times and falling edges at odd ones. A register waits for its own edge, and a lockup latch delays a bit only when it
# is closed as the bit arrives. A chain's shift cycles are its last register's time in whole periods.
set scan_file [open $::env(STAGE_DIR)/$::env(DESIGN)_scan.csv w]
puts $scan_file "chain,position,shift_cycle,instance,cell,kind,edge,clock_tree"
set listed 0
foreach entry $scan_chains {
  lassign $entry chain start registers latches
  set elements {}
  set net [[[$scan_block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend elements [list register $inst [$inst findITerm CLK]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master eq $::env(SCAN_LOCKUP_CELL)} {
      lappend elements [list latch $inst [$inst findITerm GATE_N]]
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst getName] eq $start} {
      break
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  set found_registers [llength [lsearch -all -index 0 $elements register]]
  if {$found_registers != $registers || [llength $elements] != $registers + $latches} {
    fail "scan list: chain $chain lists $found_registers registers, the trace $registers"
  }

  set time 0
  set position 1
  foreach element [lreverse $elements] {
    lassign $element kind inst clock_pin
    lassign [shift_clock $clock_pin] tree inversions
    if {$kind eq "register"} {
      if {[enable_inversions [$inst findITerm SCE]] % 2} {
        fail "scan list: [plain_name $inst] shifts with scan_en low"
      }
      set edge [expr {$inversions % 2}]
      incr time
      if {$time % 2 != $edge} {
        incr time
      }
      set edge_name [expr {$edge ? "falling" : "rising"}]
    } else {
      # GATE_N is active low, so the latch is open while clk is low when the gate sees clk itself.
      set open_when_low [expr {$inversions % 2 == 0}]
      if {($time % 2 == 1) != $open_when_low} {
        incr time
      }
      set edge_name [expr {$open_when_low ? "open while clk is low" : "open while clk is high"}]
    }
    puts $scan_file [format "%d,%d,%d,%s,%s,%s,%s,%s" $chain $position [expr {$time / 2}] [plain_name $inst] \
      [[$inst getMaster] getName] $kind $edge_name $tree]
    incr position
  }
  incr listed $registers
}
close $scan_file
# Spare flops are off the chains, with their scan pins tied low.
set scan_flops 0
foreach inst [$scan_block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$listed != $scan_flops} {
  fail "scan list: the chains hold $listed of $scan_flops scan flops"
}
puts "scan list: $listed registers in [llength $scan_chains] chains"
