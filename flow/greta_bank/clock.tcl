# Bank clock settings

set clock_ports {clk}

# Tree buffers and clustering. The Liberty's fanout limit of 8 holds on
# clock nets too.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_sink_cluster_size 8
set tree_sink_cluster_diameter 60
# Each write-buffer entry's gated branch spans about 1,450 x 450 um of the
# bank. With a buffer every 100 um the tree took nine buffers behind an
# entry's gate and 0.25 ns more of the enable paths into the gates than at 300.
set tree_buffer_distance 300

# Leaf span, as the half-perimeter of the sinks and their driver. We model a
# leaf as a line of that length from its sg13g2_buf_16 to eight 3 fF clock
# pins at the far end: the buffer's Liberty transition at the wire's load
# (40 ps typical, 60 to 69 ps slow at 400 um, for input slews of 0.15 to
# 0.33 ns) and the wire's own ln 4 x r L (c L / 2 + C pins), added in
# quadrature. With the clock wire of the platform's RC (2.49 ohm and 0.145 fF
# per um) and 12% more of both for the slow extraction, the far pin reaches
# 150 ps at 514 um at slow and 609 um at typical. 400 um gives 111 ps at slow
# and 83 ps at typical, and keeps 40 ps at slow for a route longer than the
# span. An sg13g2_buf_8 would reach 150 ps at 457 um at slow.
set tree_leaf_span 400.0

# One clock, nothing to balance
set tree_delay_buffer sg13g2_buf_4
set tree_balance_tolerance 0.05
