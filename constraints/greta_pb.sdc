# Greta-PB top, functional mode

# Clocks. axi_clk is clk divided by two outside the block, with its rising
# edges on every other rising edge of clk, so the two are timed together.
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name axi_clk -period 20.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip's tree may bring the two clocks to their pins apart, and the
# block's timing model keeps no internal arc that would show it. Transfers
# between them carry the pin skew that the block tolerates, 0.5 ns either
# way, on top of the uncertainty above.
set pin_skew 0.5
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.3 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $pin_skew}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional operation, with scan shift off and the resets and SRAM enables not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain, so only their way to the synchronizers
# is bounded, to one core clock period, and it has no hold requirement.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No hold check on the asynchronous resets, for the same reason
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# The trunk gate's enable holds the core reset's inverse beside the enable
# register, for a start with no falling reset. At the release that term
# falls while the register is still 1 from reset, so the gate's output never
# changes (an assertion in the top checks the register at that edge).
set_false_path -from [get_cells {u_rst_sync.released*}] -to [get_pins {u_trunk_gate.u_icg/GATE}]

# Ingress, west
set_input_delay {*}$core -max 4.5 [get_ports {in_valid in_data* in_queue* in_eop}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data* in_queue* in_eop}]
set_output_delay {*}$core -max 4.5 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Dequeue request, east
set_input_delay {*}$core -max 4.0 [get_ports {deq_valid deq_queue*}]
set_input_delay {*}$core -min 0.0 [get_ports {deq_valid deq_queue*}]
set_output_delay {*}$core -max 4.0 [get_ports {deq_ready deq_nonempty*}]
set_output_delay {*}$core -min 0.0 [get_ports {deq_ready deq_nonempty*}]

# Egress, east
set_output_delay {*}$core -max 5.0 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# AXI4-Lite and interrupt, north, on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi -max 9.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 9.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Test pins, a quarter of the core clock period
set_input_delay {*}$core -max 2.5 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 2.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
