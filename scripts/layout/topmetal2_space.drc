# TopMetal2 space beside lines wider than 5.0 um over a parallel run of more
# than 50.0 um (TM2.bR, 5.0 um). The kit's own form of the rule checks the
# layer against its own wide part with a separation check, which skips every
# pair of distinct lines, so two wide lines are checked here with a space
# check on the wide part, and a narrow line beside a wide one with a
# separation check between the two.
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(($threads || "4").to_i)

topmetal2 = input(134, 0)
puts "topmetal2 polygons #{topmetal2.data.count}"

wide = topmetal2.sized(-2.5.um).sized(2.5.um)
narrow = topmetal2.not(wide)
puts "wide polygons #{wide.data.count}"

beside_wide = wide.space(5.0.um, projection, projection_limits(50.001.um, nil))
beside_narrow = wide.separation(narrow, 5.0.um, projection, projection_limits(50.001.um, nil))
(beside_wide + beside_narrow).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
