# Name, master and origin of every instance of a database, in database units.
read_db $::env(PLACES_ODB)
set block [ord::get_db_block]
set handle [open $::env(PLACES_OUT) w]
puts $handle "units [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $x $y"
}
close $handle
