# Flat timing of the top with the banks from their own netlist, one mode and
# one corner a session

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set spef $::env(FLAT_SPEF)

source flow/lib/kit.tcl
set macros {
  RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set sdc(func) constraints/greta_pb.sdc
set sdc(shift) constraints/greta_pb_shift.sdc
set sdc(bist) constraints/greta_pb_bist.sdc

# Views and parasitics
read_liberty [cell_lib $corner]
foreach macro $macros {
  read_liberty [sram_lib $macro $corner]
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design greta_pb
read_spef $spef

# The top's port budgets count from the mean clock arrival at its registers.
# In the top's sign-off the banks are macros, so only the top's own registers
# make that mean, while here the banks' flops would join it and move the
# budgets. The SDCs are therefore read from run-time copies in which the mean
# comes from the top's own registers alone.
proc top_mean_arrival {clock} {
  global banks macros out
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[lindex [split [get_full_name $cell] /] 0] in $banks || [get_property $cell ref_name] in $macros} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $pin]
  }
  if {![llength $arrivals]} {
    error "no register of the top's own is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap arrival [lsort -index 0 $arrivals] {
    list [expr {abs([lindex $arrival 1] - $mean)}] {*}$arrival
  }]] 0]
  set record [open $out/reference.txt a]
  puts $record "$clock [lindex $nearest 1] [format %.3f [lindex $nearest 2]] mean [format %.3f $mean] of [llength $arrivals] registers"
  close $record
  return [list -clock $clock -reference_pin [lindex $nearest 3]]
}

set copies $out/sdc
file mkdir $copies
file delete $out/reference.txt
foreach file [glob constraints/greta_pb*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $copies/[file tail $file] w]
  puts -nonewline $handle [string map {{[at_mean_arrival } {[top_mean_arrival }} $text]
  close $handle
}

# The SDC's set_load on the ports is timed wrongly until the SPEF is read
# again, so it is read on both sides of the SDC
set ::clock_tree_built 1
read_sdc $copies/[file tail $sdc($mode)]
set_propagated_clock [all_clocks]
read_spef $spef

# Annotation. An unannotated driver passes only if it drives nothing.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set unannotated 0
set partial -1
set listing [open $out/annotation.txt]
set missing [open $out/unannotated.txt w]
foreach line [split [read $listing] \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {$partial < 0 && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts $missing $name
      incr unannotated
    }
  }
}
close $listing
close $missing

# Worst paths, of all and of those through a bank's pins
set boundary [get_pins -of_objects [get_cells $banks]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 \
  -fields {slew cap input_pins fanout} > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  -fields {slew cap input_pins fanout} > $out/hold.txt
report_checks -path_delay max -through $boundary -group_path_count 10 -sort_by_slack -digits 3 \
  -fields {slew cap input_pins fanout} > $out/boundary_setup.txt
report_checks -path_delay min -through $boundary -group_path_count 10 -sort_by_slack -digits 3 \
  -fields {slew cap input_pins fanout} > $out/boundary_hold.txt

proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  return [sta::format_time [$path slack] 3]
}
set figures [open $out/figures.txt w]
puts $figures "setup_ns [worst -path_delay max]"
puts $figures "hold_ns [worst -path_delay min]"
puts $figures "boundary_setup_ns [worst -path_delay max -through $boundary]"
puts $figures "boundary_hold_ns [worst -path_delay min -through $boundary]"
puts $figures "unannotated $unannotated"
puts $figures "partially_annotated $partial"
puts $figures "end"
close $figures
