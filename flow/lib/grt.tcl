# Global routing stage, with antenna repair and the routed estimate of timing

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/lib/load.tcl
source flow/lib/corners.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
set_thread_count 4

read_db $out/4_cts.odb
read_corner_views
set ::clock_tree_built 1
read_sdc [flow_sdc]
set_propagated_clock [all_clocks]
set_estimate_rc {slow fast}
set_dont_use $dont_use

# The abstract of a hardened block carries no antenna areas, so a net across
# its edge can break the rule in the GDS while check_antennas passes. A diode
# goes beside each of the block's input pins and beside each gate that the
# block drives. The same holds for an SRAM input pin: check_antennas leaves
# out the macro's own metal on the pin's path (its LEF's partial metal area),
# so a level that lists SRAMs in macro_pin_diodes gets a diode beside each of
# their input pins too.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
if {![info exists macro_pin_diodes]} {
  set macro_pin_diodes {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $black_boxes && $master ni $macro_pin_diodes} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$master in $macro_pin_diodes} {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        add_diode $net $x $y
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
if {$diodes} {
  puts "block pin diodes $diodes"
  detailed_placement
  global_connect
}

# Routing resources. The tracks are on the cells' grid, and the lower layers
# give up more of their capacity, which shortens detailed routing. A level
# with denser logic sets its own.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {![info exists layer_adjustments]} {
  set layer_adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$max_routing_layer 0.15]
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 5_1_routed

# Repair with the routed parasitics, then route again. A whole new route
# takes 15 s, where the incremental one took 8 minutes. Cells may change
# footprint here, since they are legalized before the new route: kept to
# their footprint, weak gates stayed on long wires in run 021.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# Antennas
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $out/5_1_antennas.txt
global_connect
write_db $out/5_1_grt.odb

estimate_parasitics -global_routing
report_corners 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_1_grt_electrical.txt
report_design_area
