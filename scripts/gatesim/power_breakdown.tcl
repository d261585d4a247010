# Power of every leaf cell of the top and its banks under each workload's
# activity, at the typical corner, as power.tcl reads them

source flow/lib/kit.tcl

set top $::env(TOP)
set out $::env(OUT)

puts "liberty [cell_lib typ]"
read_liberty [cell_lib typ]
foreach macro $::env(MACROS) {
  read_liberty [sram_lib $macro typ]
}

foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $top
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaf_cells $cell
  }
}
puts "leaf cells [llength $leaf_cells]"

# One table per workload, read in turn: each SAIF annotates the same pins,
# so the one read before it leaves nothing behind
foreach load $::env(LOADS) {
  puts "workload $load"
  read_saif -scope $::env(SCOPE) $::env(SAIF_$load)
  report_activity_annotation
  report_power -digits 6

  set scene [sta::cmd_scene]
  set table [open $out/instances_$load.txt w]
  foreach cell $leaf_cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t$internal\t$switching\t$leakage\t$total"
  }
  close $table
  puts "end of workload $load"
}
