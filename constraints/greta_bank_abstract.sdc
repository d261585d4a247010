# Bank partition, for its timing views at the top

# The views carry the bank's own arcs in every mode. There is no case
# analysis, port drive, derate or uncertainty, because the top applies its
# own to every arc of the bank. A driving cell would be worse than redundant:
# write_timing_model adds the clock port's driving cell into every arc.
create_clock -name clk -period 10.0 [get_ports clk]
