# Greta-PB top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000 of the top's own logic
related_clocks = [["clk", "axi_clk"]]

[timing]
max_delay_ns = 10

# Scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# AXI4-Lite clock, clk divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "bist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# Ingress, west
[[timing.port]]
name = ["in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Dequeue request, east
[[timing.port]]
name = ["deq_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Egress, east
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

# AXI4-Lite and interrupt, north, on axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test pins outside shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0, 25]
output_pct = [0, 25]

# Every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.0              # of the 1.6% at measured full load (2% at 1.25 times)

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Sustained cell accesses (enqueues and dequeues) per microsecond under saturating load: one a cycle
[[goal]]
figure = "bench_capacity_mps"
min = 99

# Dequeue request to corrected cell, without contention
[[goal]]
figure = "bench_max_deq_latency_cycles"
max = 9

# Outline: four partitions at their 52% outline, three 30 um channels and the
# logic band, about twice as tall as wide (2,250 x 4,509 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 10350000
