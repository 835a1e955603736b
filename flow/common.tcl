set_thread_count $::env(THREADS)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instance names keep the netlist's escapes (u_core.g_lane\[0\]...), which patterns need not repeat.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc read_timing_views {} {
  foreach lib [concat $::env(LIB_SLOW) $::env(LIB_PADS_SLOW) $::env(LIB_MACROS_SLOW)] {
    read_liberty $lib
  }
}

proc read_design_db {odb} {
  read_timing_views
  read_db $odb
}

# TIMING SETUP
# The stages repair the shift and capture paths along with the functional ones, so func.sdc leaves scan_en free.
set ::repair_test_paths 1

proc read_constraints {} {
  read_sdc $::env(SDC)
  set_timing_derate -early $::env(DERATE_EARLY) -cell_delay
  set_timing_derate -late $::env(DERATE_LATE) -cell_delay
  set_timing_derate -early $::env(DERATE_EARLY) -net_delay
  set_timing_derate -late $::env(DERATE_LATE) -net_delay
  set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
  source $::env(WIRE_RC_TCL)
}

# The sign-off times its slow corner on the extracted capacitance scaled by 1.12 and its fast corner by 0.88 (max and
# min RC, the C_UNIT line of its SPEF), so the flow's extracted SPEF is read the same way: a copy whose C_UNIT line
# carries the corner's factor.
proc scale_spef {source target factor} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $factor PF" text]} {
    fail "$source: no '*C_UNIT 1 PF' line to scale"
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

proc supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern {.*u_sram\.u_macro} -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern {.*u_sram\.u_macro} -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -inst_pattern {.*u_sram\.u_macro} -pin_pattern {^VSS!$}
  add_global_connection -net VDD -pin_pattern {^vdd$}
  add_global_connection -net VSS -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

# MACRO LEGALITY
# Returns a list of problems: orientation other than R0 or MX, off the manufacturing or placement grid, outside the
# core, or overlapping another macro.
proc macro_problems {masters} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [um 0.005]
  set site_width [um $::env(SITE_WIDTH)]
  set row_height [um $::env(ROW_HEIGHT)]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "$name orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name placement status [$inst getPlacementStatus]"
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid} {
      lappend problems "$name at ([to_um $x], [to_um $y]) off the 0.005 um grid"
    }
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
      lappend problems "$name at ([to_um $x], [to_um $y]) off the placement grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] != 10} {
    lappend problems "[llength $macros] SRAM macros found, 10 expected"
  }
  return $problems
}

proc keepout_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set size [um $::env(KEEPOUT_SIZE)]
  return [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
}

# Overflow, router markers and antenna nets are counted in the tools' reports. A missing report counts as none,
# since the global router writes its report only when it finds congestion.
proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $handle]]]
  close $handle
  return $count
}

proc fail {message} {
  puts "\[ERROR FLOW\] $message"
  exit 1
}

# Area in um2 covered by a list of {x0 y0 x1 y1} boxes in database units, overlaps counted once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set index 1} {$index < [llength $xs]} {incr index} {
    set left [lindex $xs [expr {$index - 1}]]
    set right [lindex $xs $index]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# Utilization counts standard cells over the core less the SRAMs with their halos and less the keep-out, which are
# exactly the hard placement blockages. Returns cell area, free area, their ratio and the number of blockages.
proc placement_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free_area [expr {[to_um [$core dx]] * [to_um [$core dy]] - [union_area $blocked]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return [list $cell_area $free_area [expr {$free_area > 0 ? $cell_area / $free_area : 1.0}] [llength $blocked]]
}
