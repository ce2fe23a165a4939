# TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR)
# usage: klayout -b -r flow/checks/wide_space.drc -rd input=GDS -rd topcell=TOP
#   -rd report=LYRDB -rd rules=JSON [-rd threads=N]
# The rule's values come from the kit's rule table (JSON, drc_rules TM2_bR,
# TM2_bR_w, TM2_bR_cr). The derivation is the kit's: TopMetal2 outside
# inductors, opened by half the width, gives the wide lines, and any
# TopMetal2 closer to them than the space over a parallel run longer than the
# run length is a marker. The kit's deck takes the separation with shielding,
# and a wide line's own edges then shield it from every other line, so two
# wide lines side by side give no marker there. Here the separation is taken
# without shielding: a pair with a third line between them is reported too,
# so the check can report more than the rule, never less.
require 'json'
raise "wide_space.drc: no input" unless $input && File.file?($input)
raise "wide_space.drc: no report path" unless $report
raise "wide_space.drc: no rule table" unless $rules && File.file?($rules)
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(($threads || 4).to_i)
rules = JSON.parse(File.read($rules))["drc_rules"] || {}
space = rules["TM2_bR"].to_f
width = rules["TM2_bR_w"].to_f
run = rules["TM2_bR_cr"].to_f
raise "wide_space.drc: rule table lacks TM2_bR, TM2_bR_w or TM2_bR_cr" unless space > 0 && width > 0 && run > 0
topmetal2 = input(134, 0)
inductor = input(27, 0)
wide = topmetal2.not(inductor).sized(-(width / 2).um).sized((width / 2).um)
# what the rule was given, for the script to judge (a layout without
# TopMetal2 would pass unseen)
puts "FIGURE topmetal2_area_um2 #{topmetal2.area}"
puts "FIGURE wide_area_um2 #{wide.area}"
topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
  .output("TM2.bR", "TopMetal2 space beside a line of #{width} um or wider, over a parallel run of more " \
          "than #{run} um, under #{space} um")
