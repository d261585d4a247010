# Greta-PB top, for its timing views at the chip

# As for the bank's views: the chip applies its own drive, derate and
# uncertainty to every arc, and write_timing_model would add a driving cell
# into every arc. axi_clk keeps its phase to clk (see the functional mode).
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name axi_clk -period 20.0 [get_ports axi_clk]
