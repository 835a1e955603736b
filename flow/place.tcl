source flow/common.tcl

set stage_dir $::env(STAGE_DIR)
read_design_db $::env(PDN_ODB)
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)

# TAPS
# The kit's library has no well-tap cells (its cells are tied inside), so only the count is checked.
set taps 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
}
if {$taps > 0} {
  fail "the library has $taps well-tap cells, but the flow inserts none"
}

# BANDS
# The floorplan's bands are kept only to report how many cells of each group end up inside them.
set bands {}
foreach group [$block getGroups] {
  set boxes {}
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend bands [list [$group getName] [lsort -integer -index 1 $boxes] [$group getInsts]]
}
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# STACK ZONES
# The SRAM rows cut the stack's width into zones: the control band below the lowest state row, the channels between
# rows and the margin above the top one. A net whose pins lie in two zones could only be routed across a macro row.
set core [$block getCoreArea]
set stack_x0 [expr {[$core xMax]}]
set stack_x1 [expr {[$core xMin]}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $::env(STATE_SRAM) $::env(PROFILE_SRAM)]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    if {[[$inst getMaster] getName] eq $::env(STATE_SRAM)} {
      set stack_x0 [expr {min($stack_x0, [$box xMin] - [um $::env(MACRO_HALO)])}]
      set stack_x1 [expr {max($stack_x1, [$box xMax] + [um $::env(MACRO_HALO)])}]
    }
  }
}
set rows [lsort -unique -integer -index 0 $rows]
set zones {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set bottom [lindex $rows $index 1]
  set top [expr {$index + 1 < [llength $rows] ? [lindex $rows [expr {$index + 1}] 0] : [$core yMax]}]
  if {$top > $bottom} {
    lappend zones [list $stack_x0 $bottom $stack_x1 $top]
  }
}
if {[llength $zones] != 9} {
  fail "[llength $zones] zones between the SRAM rows, 9 expected"
}

# An SRAM pin counts at the macro's pin edge, so that it falls in the zone it faces.
proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    return [list [lindex [$iterm getAvgXY] 1] $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc zone_of {iterm} {
  global zones
  lassign [iterm_xy $iterm] x y
  set index 0
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return ""
}

source flow/spare_cells.tcl

# REVISION PAIRS
# Each bit of the metal revision is a tie pair, one cell of which drives the read logic. The floorplan holds them
# dont-touch. Returns one entry per bit: the high and the low cell and the pin that reads the bit.
proc revision_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    set pair {}
    set reader NULL
    foreach kind {high low} {
      set name [format $::env(REVISION_CELL) $bit $kind]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        fail "no revision cell $name"
      }
      lappend pair $inst
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          if {$reader ne "NULL"} {
            fail "revision bit $bit is read by more than one pin"
          }
          set reader $iterm
        }
      }
    }
    if {$reader eq "NULL"} {
      fail "revision bit $bit is read by no cell"
    }
    lappend pairs [list {*}$pair $reader]
  }
  return $pairs
}

# GLOBAL PLACEMENT
set_placement_padding -global -right $::env(PLACE_PADDING)
set placement_args [list -density $::env(PLACE_DENSITY)]
if {$::env(TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}

# The lanes are not fenced into their bands. Spread over two bands each, a lane's pipeline stretched across an SRAM
# pair and missed 7.30 ns by 9 ns, while the placer left to itself puts each pipeline in the column beside its SRAMs.
global_placement {*}$placement_args

# The pairs go beside their readers for timing and repair, and are put on their own sites after legalization.
foreach pair [revision_pairs] {
  lassign $pair high low reader
  lassign [[$reader getInst] getLocation] x y
  $high setLocation [expr {$x - [[$high getMaster] getWidth] - [[$low getMaster] getWidth]}] $y
  $low setLocation [expr {$x - [[$low getMaster] getWidth]}] $y
  $high setPlacementStatus PLACED
  $low setPlacementStatus PLACED
}

# CAPTURE REGISTERS
# The SRAM's read access leaves about 2 ns of the cycle, so the register behind each data output goes to the pin
# edge, one row out from the pin, with the gates in front of it that hold its value. Legalization then spreads them
# along the edge. Gates left behind in another zone would get zone ports on this path.
proc move_to_pin {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
}

proc follow_to_register {net x near far depth} {
  global captured
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
      continue
    }
    if {[$gate findITerm CLK] ne "NULL"} {
      if {[[$load getMTerm] getName] eq "D"} {
        move_to_pin $gate $x $far
        incr captured
      }
      continue
    }
    if {$depth == 0} {
      continue
    }
    move_to_pin $gate $x $near
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        follow_to_register [$output getNet] $x $near $far [expr {$depth - 1}]
      }
    }
  }
}

set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set row [um $::env(ROW_HEIGHT)]
  set near [expr {$pins_up ? [$box yMax] + [um $::env(MACRO_PIN_HALO)] : [$box yMin] - [um $::env(MACRO_PIN_HALO)] - $row}]
  set far [expr {$pins_up ? $near + $row : $near - $row}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      follow_to_register [$iterm getNet] [lindex [iterm_xy $iterm] 0] $near $far 2
    }
  }
}
puts "capture registers at SRAM pins: $captured"

# TIE CELLS AT THE SRAM PINS
# The floorplan gives each byte-mask and delay pin of the SRAMs a tie cell of its own, but global placement left 813
# of them more than 30 um from their pins, some 500 um away, too far to meet the macro pins' 0.6 ns slew limit. Each
# goes to its pin's column in the first row outside the pin-side halo. This comes before the zone ports, which had
# put 98 buffers on tie nets that crossed a zone.
proc sram_ties {} {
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
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend result [list $inst [lindex $loads 0]]
    }
  }
  return $result
}

set row [um $::env(ROW_HEIGHT)]
set pin_gap [um $::env(MACRO_PIN_HALO)]
foreach pair [sram_ties] {
  lassign $pair tie pin
  set macro [$pin getInst]
  set box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + $pin_gap : [$box yMin] - $pin_gap - $row}]
  move_to_pin $tie [lindex [$pin getAvgXY] 1] $y
}

if {$::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# FANOUT TREES
# Nets with more than TREE_MIN_FANOUT loads, the resets and enables, get a buffer tree by recursive bisection of their
# loads' places before repair. Fanout repair under the kit's limit of 8 strung them into chains of a dozen buffers,
# each feeding seven registers, which missed recovery by a nanosecond after the clock tree.
set tree_master [[ord::get_db] findMaster $::env(TREE_BUFFER)]
set tree_count 0

proc bisect {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [iterm_xy $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [iterm_xy $load] $axis] $load]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [bisect [lrange $sorted $half end] [expr {$parts / 2}]]]
}

proc build_tree {net loads} {
  global tree_master tree_count block
  if {[llength $loads] <= $::env(TREE_FANOUT)} {
    return
  }
  set parts 1
  while {$parts < $::env(TREE_FANOUT) && $parts * $::env(TREE_FANOUT) < [llength $loads]} {
    set parts [expr {$parts * 2}]
  }
  foreach group [bisect $loads $parts] {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign [iterm_xy $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name fanout_tree_$tree_count
    incr tree_count
    set buffer [odb::dbInst_create $block $tree_master $name]
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    build_tree $branch $group
  }
}

# The placer's own buffering strings the largest nets into chains, so their buffers are taken out first.
proc buffered_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::env(BUFFER_CELLS)} {
      lappend buffers [$inst getName]
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set loads [concat $loads [buffered_loads $output buffers]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Dont-touch nets (the spare cells' ties and the revision pairs) are left out here and below.
set collapsed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $::env(BUFFER_CELLS)} {
    continue
  }
  set buffers {}
  set loads [buffered_loads $net buffers]
  if {[llength $buffers] > 0 && [llength $loads] > $::env(TREE_MIN_FANOUT)} {
    set collapsed [concat $collapsed $buffers]
  }
}
if {[llength $collapsed] > 0} {
  remove_buffers {*}$collapsed
}
puts "buffers taken off the largest nets: [llength $collapsed]"

set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getITermCount] <= $::env(TREE_MIN_FANOUT)} {
    continue
  }
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(CLOCK_PINS)} {
      set clocked 1
    }
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$clocked || [llength $loads] <= $::env(TREE_MIN_FANOUT)} {
    continue
  }
  build_tree $net $loads
  incr tree_nets
}
puts "fanout trees: $tree_count buffers on $tree_nets nets"

# ZONE PORTS
# A net with pins in two zones gets a buffer beside each zone that holds its loads, on the side that faces its
# driver, and one beside the driver's own zone for every pin outside it. The columns then carry every vertical run.
# Clock nets are left to the tree builder.
set port_master [[ord::get_db] findMaster $::env(ZONE_BUFFER)]
set port_count 0
set port_nets 0

proc new_port {zone side net} {
  global port_master port_count zones block
  lassign [lindex $zones $zone] x0 y0 x1 y1
  set name zone_port_$port_count
  incr port_count
  set buffer [odb::dbInst_create $block $port_master $name]
  set width [$port_master getWidth]
  set x [expr {$side eq "west" ? $x0 - [um 2] - $width : $x1 + [um 2]}]
  $buffer setLocation $x [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

# A zone beside the keep-out has no column to its east, so its ports all go west.
proc side_toward {zone x} {
  global zones
  lassign [lindex $zones $zone] x0 y0 x1 y1
  lassign [keepout_box] keepout_x0 keepout_y0
  if {$y1 > $keepout_y0} {
    return west
  }
  return [expr {$x < ($x0 + $x1) / 2 ? "west" : "east"}]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(CLOCK_PINS)} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$clocked || $driver eq ""} {
    continue
  }
  set driver_zone [zone_of $driver]
  set inside {}
  set outside {}
  foreach load $loads {
    set zone [zone_of $load]
    if {$zone eq ""} {
      lappend outside $load
    } else {
      dict lappend inside $zone $load
    }
  }
  set touched [dict keys $inside]
  if {$driver_zone ne "" && $driver_zone ni $touched} {
    lappend touched $driver_zone
  }
  if {[llength $touched] < 2} {
    continue
  }
  incr port_nets

  lassign [iterm_xy $driver] driver_x driver_y
  dict for {zone zone_loads} $inside {
    if {$zone eq $driver_zone} {
      continue
    }
    set buffer [new_port $zone [side_toward $zone $driver_x] $net]
    foreach load $zone_loads {
      $load disconnect
      $load connect [[$buffer findITerm X] getNet]
    }
    lappend outside [$buffer findITerm A]
  }

  if {$driver_zone ne "" && [llength $outside] > 0} {
    set sum 0.0
    foreach iterm $outside {
      set sum [expr {$sum + [lindex [iterm_xy $iterm] 0]}]
    }
    set buffer [new_port $driver_zone [side_toward $driver_zone [expr {$sum / [llength $outside]}]] $net]
    foreach iterm $outside {
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
  }
}
puts "zone ports: $port_count buffers on $port_nets nets"
supply_connections

# DESIGN REPAIR
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# Each pair takes the nearest free sites that hold both side by side, one padding site around each, in the rows
# around its reader, and stays there.
set revision_lines {}
foreach pair [revision_pairs] {
  lassign $pair high low reader
  $high setPlacementStatus NONE
  $low setPlacementStatus NONE
  set spans [row_spans]
  set segments [row_segments]
  set high_width [[$high getMaster] getWidth]
  set width [expr {$high_width + $spare_gap + [[$low getMaster] getWidth]}]
  lassign [[$reader getInst] getLocation] reader_x reader_y
  set best {}
  foreach bottom [lrange [rows_near $segments $reader_y] 0 9] {
    foreach row [dict get $segments $bottom] {
      set box [$row getBBox]
      for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $spare_site} {
        set cost [expr {abs($x + $width / 2 - $reader_x) + abs($bottom - $reader_y)}]
        if {([llength $best] == 0 || $cost < [lindex $best 0]) &&
            [span_free $spans $bottom [expr {$x - $spare_gap}] [expr {$x + $width + $spare_gap}]]} {
          set best [list $cost $x $bottom [$row getOrient]]
        }
      }
    }
  }
  if {[llength $best] == 0} {
    fail "no free sites for the revision pair [$high getName]"
  }
  lassign $best cost x y orient
  foreach inst [list $high $low] position [list $x [expr {$x + $high_width + $spare_gap}]] {
    $inst setOrient $orient
    $inst setLocation $position $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  set reader_inst [$reader getInst]
  lappend revision_lines [format "revision %s (%.2f, %.2f), %s (%.2f, %.2f), read by %s/%s (%.2f, %.2f)" \
    [plain_name $high] [to_um $x] [to_um $y] [plain_name $low] [to_um [expr {$x + $high_width + $spare_gap}]] \
    [to_um $y] [plain_name $reader_inst] [[$reader getMTerm] getName] [to_um $reader_x] [to_um $reader_y]]
}

if {[catch {check_placement -verbose} result]} {
  fail "illegal placement: $result"
}

# The tie cells stay where legalization put them. Left free, they were pushed out again by the later legalizations,
# as the clock tree and hold repair fill the same rows: 84 were beyond 30 um after the clock tree stage.
foreach pair [sram_ties] {
  [lindex $pair 0] setPlacementStatus FIRM
}

# SUPPLY CHECK
supply_connections
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage_dir/$net.unconnected.rpt} result] || $result == 0} {
    fail "power grid check failed on $net: $result"
  }
}

set problems [macro_problems [list $::env(STATE_SRAM) $::env(PROFILE_SRAM)]]
if {[llength $problems] > 0} {
  fail "illegal macro placement: [join $problems {; }]"
}

# TIE REACH
set tie_count 0
set far_ties 0
set tie_worst 0
foreach pair [sram_ties] {
  lassign $pair tie pin
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$tie getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  incr tie_count
  if {$distance > [um $::env(TIE_REACH)]} {
    incr far_ties
  }
  set tie_worst [expr {max($tie_worst, $distance)}]
}

# TIMING
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set handle [open $stage_dir/unconstrained.rpt]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  # A forwarded clock leaves through its port as a clock, not as data. The spare cells' inputs are held by tie cells,
  # which the timer does not take as constants, so their flops and clock gates have no clock and nothing to time.
  if {$name in $clock_ports || [string match spare_* $name]} {
    continue
  }
  # The first stage behind an unclocked pin has no clock arrival, but a set_max_delay still bounds it.
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin slack_max] < 1e6} {
    continue
  }
  lappend unconstrained $name
}
close $handle
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, for example [lrange $unconstrained 0 4]"
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 1 -format end > $stage_dir/groups.rpt

# UTILIZATION
lassign [placement_utilization] cell_area free_area utilization

set containment {}
foreach band $bands {
  lassign $band name boxes members
  set inside 0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr inside
        break
      }
    }
  }
  lappend containment [format "%s %d of %d" $name $inside [llength $members]]
}

# SPARE REACH
# Logic cells are every standard cell but buffers, delay cells, ties, diodes, fill and the spares themselves. Each
# one's distance is taken centre to centre, in a straight line, to the nearest group's centre.
set group_centres {}
foreach group $spare_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [lindex $group 2] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength [lindex $group 2]]
  lappend group_centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set logic_cells 0
set spare_worst 0.0
set spare_worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master isFiller] ||
      [string match spare_* [$inst getName]] ||
      [regexp {^sg13g2_(buf|dlygate|tie|antenna|fill|decap)} [$master getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach centre $group_centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {$nearest > $spare_worst} {
    set spare_worst $nearest
    set spare_worst_cell [plain_name $inst]
  }
}
set spare_logic 0
foreach group $spare_groups {
  foreach inst [lindex $group 2] {
    if {![string match *_tie_* [$inst getName]]} {
      incr spare_logic
    }
  }
}

# PICTURE
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/placed.png

# REPORT
set report [open $stage_dir/place.rpt w]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow corner, placement parasitics)" \
  $setup_slack $setup_tns $hold_slack]
puts $report [format "cell area %.0f um2, free area %.0f um2, utilization %.3f" $cell_area $free_area $utilization]
puts $report "cells inside their bands: [join $containment {, }]"
puts $report [format "tie cells at SRAM pins %d, %d farther than %s um, farthest %.1f um" \
  $tie_count $far_ties $::env(TIE_REACH) [to_um $tie_worst]]
puts $report [format "spare groups %d, spare cells %d (%d without ties, %.1f%% of %d logic cells), farthest logic cell %.1f um from its nearest group (%s)" \
  [llength $spare_groups] $spare_count $spare_logic [expr {100.0 * $spare_logic / $logic_cells}] $logic_cells \
  [to_um $spare_worst] $spare_worst_cell]
foreach line $revision_lines {
  puts $report $line
}
close $report

write_db $stage_dir/place.odb
