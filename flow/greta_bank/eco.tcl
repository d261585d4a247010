# Bank repair settings, used after each stage that moves cells

set slew_margin 20
set cap_margin 20
set max_wire_length 500
set setup_margin 0.0
set hold_margin 0.03

# Buffer for a net that the routed ECO finds over its slew or capacitance
# limit
set electrical_buffer sg13g2_buf_4
