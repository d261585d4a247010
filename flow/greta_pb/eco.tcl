# Top repair settings, used after each stage that moves cells

set slew_margin 20
set cap_margin 20
set max_wire_length 500
set setup_margin 0.0
set hold_margin 0.03

# Global routing. With the bank's 0.65 on Metal2 and 0.5 on Metal3, the band
# between the queue table and the next-pointer memory had no capacity left,
# and 72 nets of the queue state went round it at up to ten times their span
# (0.46 pF on a 340 um net, -4.7 ns after extraction).
set layer_adjustments [list Metal2 0.4 Metal3 0.35 Metal4-$max_routing_layer 0.15]
