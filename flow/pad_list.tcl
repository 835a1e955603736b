# PAD CELLS AND BOND PADS
set pad_block [ord::get_db_block]
set die [$pad_block getDieArea]
set pad_cells {}
set bond_pads {}
foreach inst [$pad_block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    PAD_INPUT - PAD_OUTPUT - PAD_INOUT - PAD_POWER {
      lappend pad_cells $inst
    }
    COVER {
      if {[$inst findITerm pad] ne "NULL"} {
        lappend bond_pads $inst
      }
    }
  }
}
if {[llength $pad_cells] == 0 || [llength $pad_cells] != [llength $bond_pads]} {
  fail "pad list: [llength $pad_cells] pad cells and [llength $bond_pads] bond pads"
}

# Returns the gap in database units between two boxes, 0 where they touch or overlap, and the length over which they
# face each other.
proc box_gap {box other} {
  set gap_x [expr {max(0, [$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
  set gap_y [expr {max(0, [$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
  set face_x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
  set face_y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
  return [list [expr {$gap_x + $gap_y}] [expr {max($face_x, $face_y)}]]
}

# EDGE AND BOND PAD OF EACH PAD CELL
# The bond pad of a pad cell is the one that abuts its outer edge, found by place, since the supply pads share their
# nets with every other pad of the same supply.
set pad_rows {}
set used_bonds {}
foreach inst $pad_cells {
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }

  set bond NULL
  foreach candidate $bond_pads {
    lassign [box_gap $box [$candidate getBBox]] gap face
    if {$gap <= [um 1] && $face >= [um 10]} {
      set bond $candidate
      break
    }
  }
  if {$bond eq "NULL"} {
    fail "pad list: no bond pad beside [$inst getName]"
  }
  if {$bond in $used_bonds} {
    fail "pad list: bond pad [$bond getName] beside two pad cells"
  }
  lappend used_bonds $bond

  # A signal pad cell and its bond pad must carry the same port.
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    fail "pad list: bond pad [$bond getName] is not connected"
  }
  set signal [$net getName]
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL"} {
    if {[$pad_pin getNet] ne $net} {
      fail "pad list: [$inst getName] and its bond pad [$bond getName] are on different nets"
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      fail "pad list: net $signal of [$inst getName] has [llength $ports] ports"
    }
    set signal [[lindex $ports 0] getName]
  }
  set direction [dict get {PAD_INPUT input PAD_OUTPUT output PAD_INOUT inout PAD_POWER supply} \
    [[$inst getMaster] getType]]

  set bond_box [$bond getBBox]
  set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
  set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend pad_rows [list $edge $along [$inst getName] [[$inst getMaster] getName] $signal $direction $x $y]
}

# ORDER ALONG EACH EDGE
# West and east run from the south end, south and north from the west end. The order must be the floorplan's.
set pad_file [open $::env(STAGE_DIR)/$::env(DESIGN)_pads.csv w]
puts $pad_file "pad,cell,signal,direction,edge,order,x_um,y_um"
foreach edge {west east south north} {
  set row [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $pad_rows $edge]]
  set names {}
  foreach entry $row {
    lappend names [lindex $entry 2]
  }
  if {$names ne $::env(PADS_[string toupper $edge])} {
    fail "pad list: the $edge edge holds [join $names], not the floorplan's PADS_[string toupper $edge]"
  }
  set order 0
  foreach entry $row {
    lassign $entry edge along name cell signal direction x y
    puts $pad_file [format "%s,%s,%s,%s,%s,%d,%.3f,%.3f" $name $cell $signal $direction $edge [incr order] \
      [to_um $x] [to_um $y]]
  }
}
close $pad_file
puts "pad list: [llength $pad_rows] pads"
