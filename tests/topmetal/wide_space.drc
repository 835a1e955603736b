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
# TM2.bR
# The kit's deck takes this separation with shielding, and since every wide line is also on the first layer, two wide
# lines side by side are never reported there. Here the edges are transparent.
markers = topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
markers.output("TM2.bR", "Min. TopMetal2 space #{space} um beside a line wider than #{width} um over a run of more than #{run} um")
puts "TM2.bR markers #{markers.count}"
