# Greta-PB bank partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 29000                  # twice the planned 14,500

[timing]
max_delay_ns = 10

# Scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 0.6              # of the 1.6% at measured full load (2% at 1.25 times)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Outline at the partition's 52% utilization, macros included: 2,130 x 919 um
# at RTL freeze, with room for the cells that closure adds
[[goal]]
figure = "die_area_um2"
max = 2000000
