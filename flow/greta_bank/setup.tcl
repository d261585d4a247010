# Bank partition settings, by stage

set design greta_bank

# Synthesis
set keep_modules {
  greta_bank_wb greta_bank_ctrl greta_bank_bist greta_ecc_enc greta_ecc_dec
  greta_sram_1024x64 greta_sram_1024x16
}
set black_boxes {}
set black_box_macros {}
set black_box_parameters {}
set keep_registers {}
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}

# Constraints by mode, the first one timed by the flow
set modes {func shift bist}
set sdc(func) constraints/greta_bank.sdc
set sdc(shift) constraints/greta_bank_shift.sdc
set sdc(bist) constraints/greta_bank_bist.sdc
set asynchronous_inputs {}
set sdc(abstract) constraints/greta_bank_abstract.sdc

# Floorplan
# The width sets the top's outline: at 2,130 um the bank is about 917 um tall
# and the top, band and channels included, about twice as tall as wide.
set die_width 2130.0
set utilization 0.52
set tree_growth 0.15
set core_margin 6.0
set macro_halo 12.0
set macro_pin_halo 24.0

# Routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Threads of the routing and ECO stages
set route_threads 4

# Placement
set place_density 0.45

# The root gate's enable gathers ports and registers from both ends of the
# bank into the middle, and its last gates (nor4, nand4) can't be sized up
# or rebuffered. Placed where the placer put them, they drove up to 485 um
# with 1.8 ns of slew at slow, and setup missed by 1.0 ns.
set gate_enable_cones {{u_root_gate.u_icg GATE}}

# Scan stitching: scan flops kept off the chains, each as an instance pattern
# and its reason. A pattern is matched against the database's instance names,
# in which a bus bit keeps the backslash of its brackets (s2_read\[3\]$_DFF_P_).
# Every scan flop of the bank is on a chain.
set scan_excluded {}
