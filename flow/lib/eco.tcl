# Repair on the routed database with extracted parasitics, one round a
# stage: 6_1_eco from the route, and 6_2_eco from the first round, for the
# endpoints that the first round's new routes leave (ECO_SOURCE, ECO_STAGE)

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/lib/load.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
set_thread_count $route_threads
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_1_eco"}]

read_db $out/$source.odb
read_corner_views
set ::clock_tree_built 1
read_sdc_on_extraction $source
set_estimate_rc {slow fast}
set_dont_use $dont_use
report_corners ${stage}_before

# A round with nothing to repair passes its source on as it is
if {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner slow -min] >= 0 \
      && [sta::worst_slack -corner fast -min] >= 0} {
  puts "eco: setup and hold met at both corners, $source passed on unchanged"
  write_db $out/$stage.odb
  foreach suffix {"" _slow _fast} {
    file copy -force $out/$source$suffix.spef $out/$stage$suffix.spef
  }
  report_corners $stage
  exit
}

# Cells and their pins before the repair
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
remove_fillers
set before [cell_places]
set before_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_nets [$inst getName] [lmap net [cell_nets $inst] {$net getName}]
}

# Repair, with new cells placed among the routed ones. Setup and the
# electrical limits are repaired first where the slow corner's setup misses,
# at maximum RC. Hold is repaired at both corners, and the fast one at
# minimum RC binds.
global_route -start_incremental
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Every net of a new, moved or resized cell loses its wires, as does every
# net that a removed cell touched, so the router connects them again.
set block [ord::get_db_block]
set after [cell_places]
set touched [dict create]
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach net [cell_nets [$block findInst $name]] {
    dict set touched [$net getName] 1
  }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    foreach net_name [dict get $before_nets $name] {
      dict set touched $net_name 1
    }
  }
}
set rewired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, $rewired nets to route again"
filler_placement $fillers
global_connect
global_route -end_incremental -congestion_report_file $out/${stage}_congestion.rpt

# Route the changed nets, then antennas as in the route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $out/${stage}_antennas.txt
write_db $out/$stage.odb

extract_corners $stage
read_corner_parasitics $stage
report_corners $stage
report_design_area
