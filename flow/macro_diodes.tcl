# MACRO PIN DIODES
# check_antennas counts neither the metal nor the gates inside an SRAM beyond its LEF figures, and an SRAM's own
# wire takes up to 41% of the antenna limit on its inputs. Nor does it see that the driver of an SRAM output joins
# the net only through the metal that reaches the macro's pin, so a gate that the SRAM drives collects every lower
# layer of the route until then. The kit's rule, measured on the GDS with the metal and gates inside the macros,
# therefore fails on such nets after a route that check_antennas passes, and each new route moves the faults to
# other nets. Each SRAM input therefore gets a diode beside its pin, and each gate that an SRAM output drives gets
# one beside its cell, before global routing, whatever the route turns out to be.

# Returns the centre of a pin of an instance, in database units.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a diode of master diode_name on every signal input of every block instance and beside every standard-cell
# input that a block output drives. A diode for a block input starts just outside the block's edge nearest the pin,
# one for a gate at the gate's cell; the caller legalises them. Returns {inputs loads}: the count of each kind.
proc add_macro_pin_diodes {diode_name prefix reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  if {$master eq "NULL"} {
    fail "no cell $diode_name for macro pin diodes"
  }
  set diode_pin [$master findMTerm A]
  if {$diode_pin eq "NULL"} {
    fail "$diode_name has no pin A"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [um $reach]
  set sites {}
  set inputs 0
  set loads 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lassign [iterm_centre $iterm] x y
        # Nearest edge of the block, and a start point just outside it
        set edges [list west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}] \
          south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}]]
        switch [lindex [lsort -integer -stride 2 -index 1 $edges] 0] {
          west  {set x [expr {[$macro_box xMin] - $reach - $width}]}
          east  {set x [expr {[$macro_box xMax] + $reach}]}
          south {set y [expr {[$macro_box yMin] - $reach - $height}]}
          north {set y [expr {[$macro_box yMax] + $reach}]}
        }
        lappend sites [list $net $x $y]
        incr inputs
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock] || [[$load getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          set load_box [$load_inst getBBox]
          lappend sites [list $net [$load_box xMin] [$load_box yMin]]
          incr loads
        }
      } else {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is a signal pin of direction $direction"
      }
    }
  }
  set index 0
  foreach site $sites {
    lassign $site net x y
    set diode [odb::dbInst_create $block $master [format "%s%d" $prefix $index]]
    if {$diode eq "NULL"} {
      fail "could not create diode $prefix$index"
    }
    $diode setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr index
  }
  return [list $inputs $loads]
}
