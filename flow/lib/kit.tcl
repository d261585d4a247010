# IHP SG13G2 views and layer settings for every stage

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Each corner's cell Liberty and the SRAM view paired with it
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Cell Liberty from the platform, as sign-off reads it. The kit's newer
# revision under libs.ref is about 1.3% slower, so the flow would otherwise
# time against other delays than sign-off. The platform's SRAM views give
# the data outputs a max capacitance of 0, which stops repair (RSZ-0169), so
# the SRAMs keep the kit's views.
proc cell_lib {corner} {
  return $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
}

proc sram_lib {name corner} {
  return $::kit_dir/sg13g2_sram/lib/${name}_$::sram_corner($corner).lib
}

proc sram_lef {name} {
  return $::kit_dir/sg13g2_sram/lef/$name.lef
}

# Cells kept out of synthesis and repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}

# Synthesis also leaves out delay cells and the flops that scan replacement
# can't swap for sg13g2_sdfrbp_1. The pad library is never read, so ABC
# can't take an sg13g2_IOPad cell for a buffer.
set synth_dont_use [concat $dont_use {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}]

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set scan_flop sg13g2_sdfrbp_1
set port_buffer sg13g2_buf_4
set site CoreSite
