source flow/common.tcl

set stage_dir $::env(STAGE_DIR)

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set masters [list $::env(STATE_SRAM) $::env(PROFILE_SRAM)]

# DIE, CORE AND TRACKS
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEANUP
set abc_buffers {}
foreach cell $::env(BUFFER_CELLS) {
  set abc_buffers [concat $abc_buffers [get_cells -filter "ref_name == $cell" *]]
}
puts "removing [llength $abc_buffers] buffers from synthesis"
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# The revision's tie pairs are held dont-touch through the tie repair, which would replace each one by a new cell
# beside its load and take away the unused cell of each pair. Global connection skips dont-touch cells and
# scan_replace crashes after it, so the hold is lifted until the supplies are connected below.
proc hold_revision {value} {
  set block [ord::get_db_block]
  set held 0
  for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    foreach kind {high low} {
      set name [format $::env(REVISION_CELL) $bit $kind]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        fail "no revision cell $name in the netlist"
      }
      $inst setDoNotTouch $value
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        [$output getNet] setDoNotTouch $value
      }
      incr held
    }
  }
  return $held
}

hold_revision 1
foreach {cell port} [concat $::env(TIE_LOW) $::env(TIE_HIGH)] {
  set tie_pin [get_lib_pins */$cell/$port]
  repair_tie_fanout -separation 2 $tie_pin
}
hold_revision 0

# SCAN FLOPS
# Every flop becomes its scan twin here, because scan_replace crashes once the power grid is built.
scan_replace

set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s.*df} $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops without a scan twin, for example [lindex $plain_flops 0]"
}
puts "scan flops: $scan_flops"

# Until the chains are stitched, every scan enable hangs on the scan_en pad and every scan input on the flop's own
# output, so that no flop input floats and every one is timed.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  fail "the scan_en pad drives no net"
}
foreach inst [$block getInsts] {
  set shift [$inst findITerm SCE]
  if {$shift eq "NULL" || [$shift getNet] ne "NULL"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    fail "scan flop [$inst getName] drives nothing"
  }
  $shift connect $scan_enable
  [$inst findITerm SCD] connect $output
}

supply_connections
puts "revision cells held: [hold_revision 1]"

# PAD RING
make_fake_io_site -name pad_corner_site -width $::env(PAD_LENGTH) -height $::env(PAD_LENGTH)
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site \
  -offset [expr {$::env(SEAL_OFFSET) + $::env(BOND_SIZE)}]

# Pads sit abutted on the longest sides and evenly spread on the others, with a filler of at least SUPPLY_PAD_GAP
# beside every supply pad, since the kit's supply pads break spacing rules where they touch another pad.
set ring_start [expr {$::env(SEAL_OFFSET) + $::env(BOND_SIZE) + $::env(PAD_LENGTH)}]
set die [$block getDieArea]
foreach {row pads length} [list \
    IO_WEST $::env(PADS_WEST) [to_um [$die dy]] \
    IO_EAST $::env(PADS_EAST) [to_um [$die dy]] \
    IO_SOUTH $::env(PADS_SOUTH) [to_um [$die dx]] \
    IO_NORTH $::env(PADS_NORTH) [to_um [$die dx]]] {
  set row_length [expr {$length - 2 * $ring_start}]
  set gaps {}
  set pad_width {}
  foreach pad $pads {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
      fail "pad $pad not in the netlist"
    }
    lappend pad_width [to_um [[$inst getMaster] getWidth]]
  }
  for {set index 1} {$index < [llength $pads]} {incr index} {
    set pair [lrange $pads [expr {$index - 1}] $index]
    if {[regexp $::env(SUPPLY_PAD_PATTERN) [lindex $pair 0]] || [regexp $::env(SUPPLY_PAD_PATTERN) [lindex $pair 1]]} {
      lappend gaps $::env(SUPPLY_PAD_GAP)
    } else {
      lappend gaps 0
    }
  }
  set spare [expr {$row_length - [tcl::mathop::+ {*}$pad_width] - [tcl::mathop::+ {*}$gaps]}]
  if {$spare < 0} {
    fail "$row is [expr {-$spare}] um too short"
  }
  set extra [expr {int(floor($spare / ([llength $pads] + 1)))}]
  set position [expr {$ring_start + ($spare - $extra * ([llength $pads] - 1)) / 2.0}]
  set position [expr {floor($position)}]
  foreach pad $pads width $pad_width gap [concat $gaps 0] {
    place_pad -row $row -location $position $pad
    set position [expr {$position + $width + $gap + $extra}]
  }
}

place_corners $::env(PAD_CORNER)
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(PAD_FILLERS)
}
set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    if {![string match u_pad_* [$inst getName]]} {
      fail "pad cell [$inst getName] is used as logic"
    }
    lappend pad_insts $inst
  }
}
foreach supply $pad_insts {
  if {![regexp $::env(SUPPLY_PAD_PATTERN) [$supply getName]]} {
    continue
  }
  set box [$supply getBBox]
  foreach other $pad_insts {
    set other_box [$other getBBox]
    if {$other ne $supply && [$box xMin] <= [$other_box xMax] && [$other_box xMin] <= [$box xMax] &&
        [$box yMin] <= [$other_box yMax] && [$other_box yMin] <= [$box yMax]} {
      fail "[$supply getName] touches [$other getName] with no filler between them"
    }
  }
}

connect_by_abutment
set bond_offset [list [expr {($::env(PAD_WIDTH) - $::env(BOND_SIZE)) / 2.0}] -$::env(BOND_SIZE)]
place_bondpad -bond $::env(BOND_PAD) u_pad_* -offset $bond_offset
place_io_terminals u_pad_*/pad
remove_io_rows

# The terminals come out as two abutting boxes on TopMetal2, one on the pad cell's edge and one on its bond pad, and
# the detailed router refuses a port with two pins (DRT-0302). Only the bond pad's pin is kept. A supply net keeps the
# bond pad of each of its pads, since the drop analysis feeds the net at its pins.
set bond_area [expr {double([um $::env(BOND_SIZE)]) * [um $::env(BOND_SIZE)]}]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2} {
    continue
  }
  set ranked {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend ranked [list [expr {double([$box dx]) * [$box dy]}] $pin]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set kept 1
  if {[$bterm getSigType] in {POWER GROUND}} {
    set kept [llength [lsearch -all -real -index 0 $ranked $bond_area]]
  }
  foreach entry [lrange $ranked $kept end] {
    odb::dbBPin_destroy [lindex $entry 1]
  }
}

# BAND SIZES
# Each band is sized from the cells that will live in it, at BAND_UTILIZATION of the full core width. The control
# band is sized at CONTROL_UTILIZATION, lower, because every net of its cells must leave it sideways between the
# profile SRAMs and the lowest state row.
proc cell_area {patterns} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set row_height $::env(ROW_HEIGHT)

# Channel c sits in lane c mod LANES, so a lane of n channels faces n / 2 pairs of state SRAMs (c below, c + 4
# above) and gets one band between each pair. The lane count is read from the netlist.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {[cell_area [list [format $::env(LANE_PATTERN) $lane]]] > 0} {
    lappend lanes $lane
  }
}
set lane_count [llength $lanes]
if {$lane_count == 0 || 8 % $lane_count || $lanes ne [lrange {0 1 2 3 4 5 6 7} 0 [expr {$lane_count - 1}]]} {
  fail "lanes $lanes found, 1, 2, 4 or 8 expected"
}
set stack {}
foreach lane $lanes {
  set patterns($lane) [list [format $::env(LANE_PATTERN) $lane]]
  set pairs($lane) {}
  for {set channel $lane} {$channel < 8} {incr channel $lane_count} {
    lappend patterns($lane) u_core.u_state_bank_$channel.*
    if {$channel < 4} {
      lappend pairs($lane) $channel
      lappend stack [list $lane $channel]
    }
  }
  set lane_area($lane) [cell_area $patterns($lane)]
  set height [expr {$lane_area($lane) / ($::env(BAND_UTILIZATION) * $core_width * [llength $pairs($lane)])}]
  set height [expr {max($height, $::env(BAND_MIN_HEIGHT))}]
  set lane_height($lane) [expr {ceil($height / $row_height) * $row_height}]
}
if {[llength $stack] != 4} {
  fail "the lanes face [llength $stack] SRAM pairs, 4 expected"
}

set patterns(control) [concat $::env(CONTROL_PATTERNS) u_core.u_profile_bank_*]
set lane_area(control) [cell_area $patterns(control)]
set height [expr {max($lane_area(control) / ($::env(CONTROL_UTILIZATION) * $core_width), $::env(BAND_MIN_HEIGHT))}]
set control_height [expr {ceil($height / $row_height) * $row_height}]

# MACRO STACK
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Positions are relative to the core origin, so the site and row grids are multiples of their pitches.
proc place_sram {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + [um $x]}] [expr {[$core yMin] + [um $y]}]
  $inst setPlacementStatus FIRM
}

set state_master [[find_macro $::env(STATE_SRAM) {u_core\.u_state_bank_0\.u_sram\.u_macro}] getMaster]
set profile_master [[find_macro $::env(PROFILE_SRAM) {u_core\.u_profile_bank_0\.u_sram\.u_macro}] getMaster]
set sram_height [to_um [$state_master getHeight]]
set state_width [to_um [$state_master getWidth]]
set profile_width [to_um [$profile_master getWidth]]
set pin_halo $::env(MACRO_PIN_HALO)
set site_width $::env(SITE_WIDTH)

set stack_center [expr {$::env(STACK_X0) + $state_width / 2.0}]
set profile_x0 [snap_down [expr {$stack_center - $profile_width - $::env(PROFILE_SPACING) / 2.0}] $site_width]
set profile_x1 [snap_up [expr {$stack_center + $::env(PROFILE_SPACING) / 2.0}] $site_width]
place_sram [find_macro $::env(PROFILE_SRAM) {u_core\.u_profile_bank_0\.u_sram\.u_macro}] $profile_x0 0 MX
place_sram [find_macro $::env(PROFILE_SRAM) {u_core\.u_profile_bank_1\.u_sram\.u_macro}] $profile_x1 0 MX

set control_y0 [snap_up [expr {$sram_height + $pin_halo}] $row_height]
set y [expr {$control_y0 + $control_height}]
set bands {}
foreach entry $stack {
  lassign $entry lane channel
  set lower [find_macro $::env(STATE_SRAM) "u_core\\.u_state_bank_$channel\\.u_sram\\.u_macro"]
  set upper [find_macro $::env(STATE_SRAM) "u_core\\.u_state_bank_[expr {$channel + 4}]\\.u_sram\\.u_macro"]
  if {[llength $bands] > 0} {
    set y [snap_up [expr {$y + $::env(MACRO_SPACING)}] $row_height]
  } else {
    set y [snap_up [expr {$y + $pin_halo}] $row_height]
  }
  place_sram $lower $::env(STACK_X0) $y MX
  set band_y0 [snap_up [expr {$y + $sram_height + $pin_halo}] $row_height]
  lappend bands [list $lane $channel $band_y0 $lane_height($lane)]
  set y [snap_up [expr {$band_y0 + $lane_height($lane) + $pin_halo}] $row_height]
  place_sram $upper $::env(STACK_X0) $y R0
  set y [expr {$y + $sram_height}]
}
set north_margin [expr {[to_um [$core dy]] - $y}]
if {$north_margin < $::env(MACRO_HALO)} {
  fail "the SRAM stack ends [format %.2f $north_margin] um below the core top, less than the halo"
}

set problems [macro_problems $masters]
if {[llength $problems] > 0} {
  fail "illegal macro placement: [join $problems {; }]"
}

# HALOS
# A halo blocks placement beside and behind each SRAM. The pin edge keeps only MACRO_PIN_HALO, so the band beyond it
# holds the capture flops and the clock buffers of the macro.
set halo [um $::env(MACRO_HALO)]
set pin_gap [um $pin_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $masters} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - ($pins_up ? $halo : $pin_gap))}]
  set y1 [expr {min([$core yMax], [$box yMax] + ($pins_up ? $pin_gap : $halo))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# KEEP-OUT
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer_name $::env(KEEPOUT_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# ROWS
cut_rows

# BAND REGIONS
# The cells of each lane and of the control logic are grouped with their bands, for the power grid and for the
# placement report. A band that reaches the keep-out stops at its west edge.
proc make_group {name boxes patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [keepout_box] keepout_x0 keepout_y0
  set region [odb::dbRegion_create $block $name]
  set width 0
  foreach box $boxes {
    lassign $box y0 height
    set bottom [expr {[$core yMin] + [um $y0]}]
    set top [expr {$bottom + [um $height]}]
    set right [expr {$top > $keepout_y0 ? $keepout_x0 : [$core xMax]}]
    odb::dbBox_create $region [$core xMin] $bottom $right $top
    set width [expr {max($width, $right - [$core xMin])}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  return [list $members [to_um $width]]
}

lassign [make_group band_control [list [list $control_y0 $control_height]] $patterns(control)] \
  group_members(control) group_width(control)
foreach lane $lanes {
  set boxes {}
  foreach band $bands {
    if {[lindex $band 0] == $lane} {
      lappend boxes [lrange $band 2 3]
    }
  }
  lassign [make_group lane_$lane $boxes $patterns($lane)] group_members($lane) group_width($lane)
}

# STACK CHANNELS
# Between two SRAM rows and above the top row, the stack's width is kept free of cells by soft blockages. A cell
# there would have nets to the columns or to another band that can only cross a macro row, where Metal2 to Metal4 are
# blocked. Only the SRAM pins and the capture registers that the placement stage puts at them stay inside. Soft
# blockages bind the global placer alone and stay out of the utilization.
set stack_x0 [expr {[$core xMin] + [um [expr {$::env(STACK_X0) - $::env(MACRO_HALO)}]]}]
set stack_x1 [expr {[$core xMin] + [um [expr {$::env(STACK_X0) + $state_width + $::env(MACRO_HALO)}]]}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(STATE_SRAM)} {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set rows [lsort -integer -index 0 $rows]
set channels 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  set bottom [lindex $rows $index 1]
  set top [expr {$index + 1 < [llength $rows] ? [lindex $rows [expr {$index + 1}] 0] : [$core yMax]}]
  if {$top > $bottom} {
    [odb::dbBlockage_create $block $stack_x0 $bottom $stack_x1 $top] setSoft
    incr channels
  }
}

# REPORT
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" [to_um [$die dx]] [to_um [$die dy]] \
  $core_width [to_um [$core dy]] [to_um [$core xMin]] [to_um [$core yMin]]]
puts $report [format "keep-out %.3f um square, north margin %.2f um, scan flops %d, stack channels %d" \
  $::env(KEEPOUT_SIZE) $north_margin $scan_flops $channels]
puts $report [format "%-8s %10s %8s %-12s %10s %10s %8s" group area_um2 cells srams y0_um height_um util]
puts $report [format "%-8s %10.0f %8d %-12s %10.2f %10.2f %8.3f" control $lane_area(control) $group_members(control) \
  profile $control_y0 $control_height [expr {$lane_area(control) / ($group_width(control) * $control_height)}]]
foreach band $bands {
  lassign $band lane channel y0 height
  set util [expr {$lane_area($lane) / ($group_width($lane) * $height * [llength $pairs($lane)])}]
  puts $report [format "%-8s %10.0f %8d %-12s %10.2f %10.2f %8.3f" lane_$lane $lane_area($lane) $group_members($lane) \
    "$channel below [expr {$channel + 4}]" $y0 $height $util]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s (%.3f, %.3f)" [$inst getName] [$inst getOrient] [to_um [$box xMin]] \
      [to_um [$box yMin]]]
  }
}
close $report

write_db $stage_dir/floorplan.odb
