# Synthesis with Yosys at the slow corner, unit modules kept

yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# Cells and macros as black boxes
read_liberty -lib -overwrite [cell_lib slow]
foreach macro [concat $macros $black_box_macros] {
  read_liberty -lib -overwrite [sram_lib $macro slow]
}

# RTL
set slang_args {-D SYNTHESIS --keep-hierarchy --ignore-assertions}
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach block $black_boxes {
  foreach parameter $black_box_parameters {
    setparam -unset $parameter $design/t:$block
  }
}

# Registers that must stay apart from their equals. Yosys merges equal bits
# of a register, so these become single-bit flops up front and are kept.
# Register arrays are still memories here, so they are mapped to flops first.
if {[llength $keep_registers]} {
  memory_collect
  memory_map
}
foreach register $keep_registers {
  techmap $design/w:$register* %ci1 $design/t:*dff* %i
  setattr -set keep 1 $design/w:$register* %ci1 $design/t:*DFF* %i
}

# Units keep their own module, everything else is flattened into them.
# Elaboration names every instance's module after its path, so match by prefix.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Generic synthesis
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
chformal -remove

# Flops named after the register they hold
yosys rename -wire
opt -purge

# Clock gates for registers with a load enable, one for each set of flops
# that share a clock and an enable. SCE is tied low here and joins scan_en
# in the scan stage, so that every gated branch shifts.
if {[info exists clock_gate_min_flops]} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
}

# Flops: every one becomes sg13g2_dfrbp_1, which scan replacement swaps
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [cell_lib slow] {*}$dont_use_args
opt

# Logic, mapped for delay at the core clock
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $port_buffer"
puts $constr "set_load 20.0"
close $constr
abc -script flow/lib/abc.script -liberty [cell_lib slow] {*}$dont_use_args \
  -constr $out/abc.constr -D 10000
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
tee -o $out/1_synth_check.txt check -assert -mapped
set liberty_args [list -liberty [cell_lib slow]]
foreach macro $macros {
  lappend liberty_args -liberty [sram_lib $macro slow]
}
tee -q -o $out/1_synth_stat.json stat -json {*}$liberty_args
tee -o $out/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
