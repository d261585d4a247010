# Power sessions to trace what release 1.0's IR-drop analyses spread against
# the power table. With LEVEL set: that analysis's own session (one level's
# database, its own Liberty, the functional SDC, its SPEF and the activity of
# one scope at a time). With NETLISTS set: the power table's flat session
# (both final netlists, the merged SPEF, the top's activity). Writes each leaf
# instance's internal, switching and leakage power per scope, the activity of
# the design's input ports and that of the SRAMs' clock and enable pins.

source flow/lib/kit.tcl
set out $::env(OUT)
if {[info exists ::env(NETLISTS)]} {
  read_liberty [cell_lib typ]
  foreach macro $::env(MACROS) {
    read_liberty [sram_lib $macro typ]
  }
  foreach file $::env(NETLISTS) {
    read_verilog $file
  }
  link_design greta_pb
  read_sdc $::env(SDC)
} else {
  set level $::env(LEVEL)
  source flow/$level/setup.tcl
  read_db $::env(ODB)
  read_liberty [cell_lib typ]
  foreach macro $macros {
    read_liberty [sram_lib $macro typ]
  }
  set ::clock_tree_built 1
  read_sdc $sdc(func)
  set_propagated_clock [all_clocks]
}
read_spef $::env(SPEF)

set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaf_cells $cell
  }
}
set scene [sta::cmd_scene]
foreach scope $::env(SCOPES) {
  read_saif -scope $scope $::env(ACTIVITY)
  set table [open $out/[string map {/ .} $scope].tsv w]
  foreach port [all_inputs] {
    puts $table "port\t[get_full_name $port]\t[join [get_property $port activity] \t]"
  }
  foreach cell $leaf_cells {
    set power [sta::instance_power $cell $scene]
    puts $table "cell\t[get_full_name $cell]\t[get_property $cell ref_name]\t[join $power \t]"
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[regexp {^[AB]_(CLK|MEN|WEN|REN)$} [get_property $pin lib_pin_name]]} {
          puts $table "pin\t[get_full_name $pin]\t[join [get_property $pin activity] \t]"
        }
      }
    }
  }
  close $table
  puts "scope $scope"
}
puts end
