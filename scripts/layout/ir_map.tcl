# Static IR drop of one level at a multiple of full-load power, with a map
# of each rail

set level $::env(LEVEL)
set out $::env(OUT)
set scale $::env(SCALE)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# No Liberty is read, so sta finds no power of its own: every instance draws
# the full-load power that the power table gives it (its standard cells from
# the flat session on both final netlists, its SRAMs from their counted
# accesses), times the scale, and the top draws each bank's whole power at
# that bank's pins. The listing names instances as the netlist does; the
# database escapes some characters of those names.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  regsub -all {\\(.)} [$inst getName] {\1} name
  set by_name($name) [$inst getName]
}
set figures [open $out/figures.txt w]
set listing [open $::env(INSTANCE_POWER)]
set count 0
set summed 0.0
while {[gets $listing line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    error "unread line in $::env(INSTANCE_POWER): $line"
  }
  lassign $fields name power
  if {![info exists by_name($name)]} {
    error "$name of $::env(INSTANCE_POWER) is not in $::env(ODB)"
  }
  set_pdnsim_inst_power -inst $by_name($name) -power [expr {$power * $scale}]
  incr count
  set summed [expr {$summed + $power}]
}
close $listing
puts $figures [format "listed %d power_w %.6g" $count $summed]

regexp {(\d+)p(\d+)V} $cell_corner(typ) -> volts hundredths
set supply [expr {double("$volts.$hundredths")}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts $figures "supply_v $supply"

# Taps of the top, three on each of the north and south edges, each made of
# lines side by side
set die [$block getDieArea]
foreach net [expr {$level eq "greta_pb" ? {VDD VSS} : {}}] {
  set taps(north) {}
  set taps(south) {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == [$die yMax]} {
          lappend taps(north) [list [$box xMin] [$box xMax] $layer]
        } elseif {[$box yMin] == [$die yMin]} {
          lappend taps(south) [list [$box xMin] [$box xMax] $layer]
        }
      }
    }
  }
  foreach edge {north south} {
    set count 0
    set reach -1
    foreach line [lsort -integer -index 0 $taps($edge)] {
      if {[lindex $line 0] > $reach + 10000} {
        incr count
      }
      set reach [expr {max($reach, [lindex $line 1])}]
      puts $figures "tap_layer $net $edge [lindex $line 2]"
    }
    puts $figures "taps $net $edge $count"
  }
}

# One rail at a time, each with its maps: the cells' rails, and at the top
# also the banks' supply pins
set map_layers [expr {$level eq "greta_pb" ? {Metal1 TopMetal1} : {Metal1}}]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
  puts $figures "analysed_net $net"
  foreach layer $map_layers {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    save_image -width 1600 -display_option {{Heat Maps/IR Drop} true} \
      -display_option {Layers/* false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
      $out/${net}_$layer.png
  }
}
puts $figures end
close $figures
