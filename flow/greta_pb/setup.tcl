# Top settings, by stage

set design greta_pb

# Synthesis: the bank is a hardened block, placed by its abstract
set keep_modules {
  greta_enq greta_freeq greta_deq greta_qstate greta_nptr greta_qtab
  greta_audit greta_axi greta_regs greta_mbist_seq
}
set black_boxes {greta_bank}
set black_box_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}

# The bank is hardened at its default depth, so its instances carry no parameter
set black_box_parameters {WB_DEPTH}
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Registers copied once per bank, to be placed beside it: Yosys would merge
# the copies into one
set keep_registers {bank_push bank_read bank_clk_en bank_rst_q trunk_rst_q bank_push_addr bank_read_addr}

# Registers with a load enable get a clock gate in synthesis, for sets of
# four flops or more. The bank gates its register groups in its RTL.
set clock_gate_min_flops 4

# Constraints by mode, the first one timed by the flow
set modes {func shift bist}
set sdc(func) constraints/greta_pb.sdc
set sdc(shift) constraints/greta_pb_shift.sdc
set sdc(bist) constraints/greta_pb_bist.sdc
set sdc(abstract) constraints/greta_pb_abstract.sdc
set sdc(flow) constraints/greta_pb_flow.sdc
set asynchronous_inputs {rst_n axi_rst_n}

# Floorplan
set band_height 700.0
set channel 30.0
set gutter 60.0
set core_margin 6.0
set macro_halo 12.0
set macro_pin_halo 24.0

# SRAMs whose input pins get an antenna diode before global routing (see
# grt.tcl). In run 026 the strict antenna deck read 259.3 at a gate of the
# queue table's B_ADDR[6]: the top's Metal2 ran 183 um straight down from
# that pin, 37 um2 of it, and with the macro's own 14.4 um2 of Metal2 on the
# pin's path, over its gate area of 0.2 um2, the ratio passed the router's
# check (which counts only the top's metal: about 187) but not the deck. The bank needs none:
# its worst ratio in that deck was 208.2 (run 025), under the 220 allowed.
set macro_pin_diodes $macros

# Routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# Threads of the routing and ECO stages. The top routes on twelve, to shorten
# its longest stages, and a run repeats only at the same count.
set route_threads 12

# Placement
set place_density 0.50

# Each bank's reset register and its test-mode mux sit beside the bank's
# rst_n pin: the bank times rst_n against its root gate, whose clock arrives
# 2.7 ns before the top's registers' at slow
set block_pin_drivers {rst_n}

# Scan stitching: scan flops kept off the chains, each as an instance pattern
# and its reason. A pattern is matched against the database's instance names,
# in which a bus bit keeps the backslash of its brackets. None is kept off.
# The first stages of the synchronizers (meta) are on chains too, each put
# directly ahead of its own second stage.
set scan_excluded {}
