# Standard-cell power of a netlist with its parasitics and the activity of a
# bench run, at the typical corner

source flow/lib/kit.tcl

set top $::env(TOP)
set macros $::env(MACROS)

puts "liberty [cell_lib typ]"
read_liberty [cell_lib typ]
foreach macro $macros {
  read_liberty [sram_lib $macro typ]
}

foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $top
read_sdc $::env(SDC)

# Parasitics, with each hardened block's already stitched in at its pins,
# because read_spef -path keeps only one side of a net that crosses them
read_spef $::env(SPEF)

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6
