# Top repair settings, used after each stage that moves cells

set slew_margin 20
set cap_margin 20
set max_wire_length 500
# Repair before routing aims 0.3 ns past the limit at slow: once the
# estimates carry the corner's capacitance scale, the top's worst wires in
# run 021 still read 8% more capacitance extracted than estimated, and the
# routed ECO can only resize (its rebuffering fails on extracted nets).
set setup_margin 0.3
# The routed ECO's hold repair is judged before its changes are routed
# again: 0.03 ns left three output ports 0.016 ns short at slow in run 021.
set hold_margin 0.05

# Global routing. With the bank's 0.65 on Metal2 and 0.5 on Metal3, the band
# between the queue table and the next-pointer memory had no capacity left,
# and 72 nets of the queue state went round it at up to ten times their span
# (0.46 pF on a 340 um net, -4.7 ns after extraction).
set layer_adjustments [list Metal2 0.4 Metal3 0.35 Metal4-$max_routing_layer 0.15]

# Buffer for a net that the routed ECO finds over its slew or capacitance
# limit
set electrical_buffer sg13g2_buf_4
