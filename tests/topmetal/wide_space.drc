# TopMetal2 space beside wide lines (TM2.bR of the kit's design rules): beside a line wider than TM2_bR_w over a
# parallel run of more than TM2_bR_cr, the space is at least TM2_bR. The values are read from the kit's rule table.
# The kit's deck writes the rule as a separation between TopMetal2 and its wide part, which shields a pair of edges
# whose first layer has an edge between them; since every wide line is on both layers, two wide lines side by side
# are never reported there. The check here is the same separation without shielding.
#
# klayout -b -r wide_space.drc -rd input=GDS -rd topcell=TOP -rd rules=JSON -rd report=LYRDB
require 'json'
raise "no input" unless $input && $topcell && $rules && $report
source($input, $topcell)
report("TopMetal2 wide-line space", $report)
deep
rules = JSON.parse(File.read($rules))['drc_rules']
space = rules.fetch('TM2_bR').to_f
width = rules.fetch('TM2_bR_w').to_f
run = rules.fetch('TM2_bR_cr').to_f
puts "TM2.bR: space #{space} um beside lines wider than #{width} um over runs of more than #{run} um"
topmetal2 = input(134, 0)
inductor = input(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-(width / 2).um).sized((width / 2).um)
puts "TopMetal2 shapes #{topmetal2.count}, wide #{wide.count}"
markers = topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
markers.output("TM2.bR", "Min. TopMetal2 space #{space} um beside a line wider than #{width} um over a run of more than #{run} um")
puts "TM2.bR markers #{markers.count}"
