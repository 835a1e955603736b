# CLOCK NETS
# Outputs of the tree's buffers and of the clock gates, named clk* by the tree builder.
proc clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk* [$inst getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# PORT REGISTERS
# The first registers behind the ADC, SPI and detector ports, and the last ones in front of them. Their clock pins
# are left to the tree builder, which balances each port's group as a whole. A slew buffer on some registers of a
# group put 0.40 ns of skew across the ADC capture registers (make signoff of commit ad4d50f).
proc port_register_clock_pins {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $ports {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
      }
      foreach core_pin {p2c c2p} {
        if {[$inst findITerm $core_pin] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/$core_pin]
        if {$core_pin eq "p2c"} {
          set ends [get_fanout -from $pin -endpoints_only -flat]
        } else {
          set ends [get_fanin -to $pin -startpoints_only -flat]
        }
        foreach end $ends {
          if {[get_property $end is_port]} {
            continue
          }
          foreach cell_pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[get_property $cell_pin is_register_clock]} {
              dict set found [get_full_name $cell_pin] 1
            }
          }
        }
      }
    }
  }
  return $found
}

# GROUPS
# Groups of at most `size` load pins (dbITerms), each within `diameter` um in x and y of its first pin, taken from
# left to right.
proc pin_groups {iterms size diameter} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set reach [um $diameter]
  set groups {}
  while {[llength $points] > 0} {
    lassign [lindex $points 0] seed x0 y0
    set group {}
    set rest {}
    foreach point $points {
      lassign $point iterm x y
      if {[llength $group] < $size && abs($x - $x0) <= $reach && abs($y - $y0) <= $reach} {
        lappend group $point
      } else {
        lappend rest $point
      }
    }
    lappend groups $group
    set points $rest
  }
  return $groups
}

# One buffer for a group of loads, at their centre; returns its name.
set clock_repair_count 0
proc buffer_group {group cell prefix} {
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  set x [to_um [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
  set y [to_um [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
  set pins [lmap point $group {
    set iterm [lindex $point 0]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  set name ${prefix}_$::clock_repair_count
  incr ::clock_repair_count
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net
  return $name
}

# CLOCK-PIN SLEW
# Each group of nearby register clock pins on one net whose slow-corner slew exceeds `limit` gets a buffer beside
# it. Port registers are skipped. Returns the number of buffers.
proc buffer_slow_clock_pins {limit skip prefix} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit && ![dict exists $skip [get_full_name $pin]]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }
  set buffers 0
  dict for {net_name iterms} $over {
    foreach group [pin_groups $iterms $::env(CTS_FANOUT_LIMIT) $::env(CTS_CLUSTER_DIAMETER)] {
      buffer_group $group $::env(CTS_REPAIR_BUFFER) $prefix
      incr buffers
    }
  }
  return $buffers
}

# Worst clock-pin slew and the count of pins over `limit`, port registers included.
proc clock_pin_slew {limit} {
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr count
    }
  }
  return [list $worst $count]
}
