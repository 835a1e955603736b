# SCAN STITCHING
# Sourced by the placement stage between global and detailed placement, so that new cells are legalized with the
# rest. Uses the placement script's block handle and sets no variable that it reads later.
set scan_block [ord::get_db_block]
set scan_enable [[[$scan_block findInst u_pad_scan_en] findITerm p2c] getNet]
set chain_count 0
while {[$scan_block findInst u_pad_scan_in_$chain_count] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$scan_block findInst u_pad_scan_out_[expr {$chain_count - 1}]] eq "NULL"} {
  fail "found $chain_count scan input pads and no matching scan output pads"
}

# Returns the net where the tree that drives a pin starts and the number of inversions on the way. The walk passes
# buffers, inverters and clock gates, and stops at a pad or a clock mux, each of which starts a tree of its own.
proc tree_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* {
        set input A
      }
      sg13g2_inv_* {
        set input A
        incr inversions
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set input CLK
      }
      default {
        break
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  if {$net eq "NULL"} {
    return [list {} 0]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

# REGISTERS
set strip_height [um [expr {10 * $::env(ROW_HEIGHT)}]]
set registers {}
set wrong_enable {}
# Spare flops stay off the chains, with SCD, SCE and CLK tied low. An ECO that takes one into use wires its
# scan pins by hand.
foreach inst [$scan_block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[tree_root [$inst findITerm SCE]] ne [list [$scan_enable getName] 0]} {
    lappend wrong_enable [$inst getName]
  }
  lassign [$inst getLocation] x y
  set strip [expr {-($y / $strip_height)}]
  set order [expr {$strip % 2 ? -$x : $x}]
  lappend registers [list $inst $strip $order {*}[tree_root [$inst findITerm CLK]]]
}
if {[llength $wrong_enable] > 0} {
  fail "[llength $wrong_enable] scan flops without scan_en on SCE, for example [lindex $wrong_enable 0]"
}

# Registers run in strips of ten rows from north to south, in alternating direction, and each chain takes an equal
# share of that order.
set registers [lsort -integer -index 2 $registers]
set registers [lsort -integer -index 1 $registers]
set register_count [llength $registers]

# CHAIN ORDER
# Inside a chain, registers are grouped by clock tree. Falling-edge registers come before the rising ones, since a
# falling-edge register followed by a rising one shifts correctly without a lockup latch, and the core clock's rising
# tree comes last.
proc end_allowed {entry} {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if {[string match $pattern [plain_name [lindex $entry 0]]]} {
      return 0
    }
  }
  return 1
}

# The scan ports are timed against clk, so each chain starts and ends on the core clock's own tree. A chain whose first
# group is another tree is led by one register of the core clock's rising group, and the rest of that group closes it. The register before each change of tree feeds a lockup
# latch, and the last one drives a scan output, so neither may be a synchronizer's first stage, which must feed its
# second stage alone.
set core_root [[[$scan_block findInst u_pad_clk] findITerm p2c] getNet]
if {$core_root eq "NULL"} {
  fail "the clock pad u_pad_clk drives no net"
}
set core_tree [list [$core_root getName] 0]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $register_count / $chain_count}]
  set last [expr {($chain + 1) * $register_count / $chain_count - 1}]
  set members [lrange $registers $first $last]
  set trees {}
  foreach entry $members {
    set tree [lrange $entry 3 4]
    if {![info exists tree_members($tree)]} {
      lappend trees $tree
      set tree_members($tree) {}
    }
    lappend tree_members($tree) $entry
  }
  if {$core_tree ni $trees} {
    fail "scan chain $chain has no register on the core clock tree to end it"
  }
  set others [lsearch -all -inline -exact -not $trees $core_tree]
  set trees [concat [lsort -integer -decreasing -index 1 $others] [list $core_tree]]

  set ordered {}
  set core_group $tree_members($core_tree)
  foreach tree $trees {
    set group $tree_members($tree)
    unset tree_members($tree)
    set end [expr {[llength $group] - 1}]
    for {set index $end} {$index >= 0 && ![end_allowed [lindex $group $index]]} {incr index -1} {
    }
    if {$index < 0} {
      fail "scan chain $chain has no register that may end its group on [lindex $tree 0]"
    }
    if {$index != $end} {
      set group [concat [lreplace $group $index $index] [list [lindex $group $index]]]
    }
    set ordered [concat $ordered $group]
  }
  if {[lindex $ordered 0 3] ne [lindex $core_tree 0]} {
    set index [expr {[llength $ordered] - [llength $core_group]}]
    for {} {$index < [llength $ordered] - 1 && ![end_allowed [lindex $ordered $index]]} {incr index} {
    }
    if {$index >= [llength $ordered] - 1} {
      fail "scan chain $chain has no register of the core clock tree to lead it"
    }
    set ordered [concat [list [lindex $ordered $index]] [lreplace $ordered $index $index]]
  }
  lappend chains $ordered
}

# STITCHING
set tie_high_master [[ord::get_db] findMaster [lindex $::env(TIE_HIGH) 0]]
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set lockups 0
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_pad [$scan_block findInst u_pad_scan_in_$chain]
  set data [[$input_pad findITerm p2c] getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $scan_block scan_in_$chain\_core]
    [$input_pad findITerm p2c] connect $data
  }
  set previous {}
  set chain_lockups 0
  foreach entry [lindex $chains $chain] {
    lassign $entry inst strip order root falling
    set scan_data [$inst findITerm SCD]

    # Lockup latch, transparent while the launching clock is low, wherever the chain changes clock tree or goes
    # from a rising-edge to a falling-edge register. It holds the bit for half a cycle against the skew between
    # the trees.
    if {$previous ne "" && ![lindex $previous 4] && ($root ne [lindex $previous 3] || $falling)} {
      set source [lindex $previous 0]
      set name scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $scan_block $latch_master $name]
      set tie [odb::dbInst_create $scan_block $tie_high_master ${name}_tie]
      set tie_net [odb::dbNet_create $scan_block ${name}_reset]
      set latch_out [odb::dbNet_create $scan_block ${name}_q]
      [$tie findITerm [lindex $::env(TIE_HIGH) 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      [$latch findITerm Q] connect $latch_out
      lassign [$source getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set data $latch_out
      incr chain_lockups
    }

    $scan_data disconnect
    $scan_data connect $data
    set data [[$inst findITerm Q] getNet]
    set previous $entry
  }
  incr lockups $chain_lockups

  # The scan output pad is tied low until here.
  set output_pin [[$scan_block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tied [$output_pin getNet]
  $output_pin disconnect
  $output_pin connect $data
  if {$tied ne "NULL"} {
    set tie_driver [$tied getFirstOutput]
    if {[llength [$tied getITerms]] == 1 && $tie_driver ne "NULL" &&
        [[[$tie_driver getInst] getMaster] getName] eq [lindex $::env(TIE_LOW) 0]} {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tied
    }
  }

  set members [lindex $chains $chain]
  lappend report_lines [format "chain %d: %d registers, %d lockup latches, %s to %s" $chain [llength $members] \
    $chain_lockups [plain_name [lindex $members 0 0]] [plain_name [lindex $members end 0]]]
}

puts "scan: $register_count registers in $chain_count chains, $lockups lockup latches"
set scan_report [open $::env(STAGE_DIR)/scan.rpt w]
puts $scan_report [join $report_lines "\n"]
close $scan_report
