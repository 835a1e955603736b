source flow/common.tcl
source flow/decap_refill.tcl

read_db $::env(DECAP_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer Metal1]
set master [[ord::get_db] findMaster sg13g2_decap_4]
set bucket_width [um 10]
set row_height [um $::env(ROW_HEIGHT)]
set failures 0

# One obstacle at a time beside a decap_4 in the fifth row, at offsets in um from the cell's origin as placed in an
# R0 row. In an MX row the same obstacle is mirrored about the row's centre line.
set x [expr {[$core xMin] + 100 * [um $::env(SITE_WIDTH)]}]
set y [expr {[$core yMin] + 4 * $row_height}]
proc expect {expected orient label x0 y0 x1 y1} {
  global master layer bucket_width x y row_height core failures
  if {$orient eq "MX"} {
    set height [to_um [$master getHeight]]
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  set box [list [expr {$x + [um $x0]}] [expr {$y + [um $y0]}] [expr {$x + [um $x1]}] [expr {$y + [um $y1]}]]
  set buckets [dict create]
  set row [expr {($y - [$core yMin]) / $row_height}]
  for {set bin [expr {$x / $bucket_width - 1}]} {$bin <= $x / $bucket_width + 1} {incr bin} {
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      dict lappend buckets $r,$bin $box
    }
  }
  set clear [metal1_clear [master_metal1 $master $orient $layer] $x $y $buckets $layer $bucket_width]
  set verdict [expr {$clear == $expected ? "ok" : "WRONG"}]
  if {$clear != $expected} {
    incr failures
  }
  puts [format "%-5s %-2s %-44s %s" $verdict $orient $label [expr {$clear ? "clear" : "blocked"}]]
}

foreach orient {R0 MX} {
  expect 1 $orient "no obstacle near" -5.0 0.3 -4.8 0.59
  expect 0 $orient "overlap with the VSS shape" 0.2 0.3 0.4 0.5
  expect 0 $orient "via enclosure 0.17 um west, run 0.29 um" -0.24 0.45 -0.04 0.74
  expect 1 $orient "via enclosure 0.18 um west, run 0.29 um" -0.25 0.45 -0.05 0.74
  expect 0 $orient "wire 0.20 um beyond the rail, run 1.5 um" 0.2 4.2 1.7 4.36
  expect 1 $orient "wire 0.22 um beyond the rail, run 1.5 um" 0.2 4.22 1.7 4.38
  expect 0 $orient "corner 0.12 um by 0.12 um" -0.19 1.9 0.01 2.1
  expect 1 $orient "corner 0.13 um by 0.13 um" -0.2 1.89 0.0 2.09
}
if {$failures} {
  puts "DECAP SELFTEST FAIL $failures cases"
  exit 1
}
puts "DECAP SELFTEST PASS"
