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

# Nets whose driver misses its slew or capacitance limit on the extraction
proc electrical_nets {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      set net [get_nets -of_objects [get_pins $name]]
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}
set electrical [electrical_nets]
puts "eco: [llength $electrical] nets over their slew or capacitance limit"

# A round with nothing to repair passes its source on as it is
if {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner slow -min] >= 0 \
      && [sta::worst_slack -corner fast -min] >= 0 && [llength $electrical] == 0} {
  puts "eco: setup, hold and electrical limits met, $source passed on unchanged"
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

# repair_design can't buffer a net that carries extracted parasitics, and
# some of the top's weakest cells drive nets that the router took round the
# dense band (a single o21ai_1 load 282 um away read 172 fF in run 031). Such
# a net gets a buffer halfway between its driver and its loads' centre.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffered 0
foreach net $electrical {
  set loads {}
  set driver {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq {} || [llength $loads] == 0} {
    puts "eco: [get_full_name $net] has no placed driver and load, not buffered"
    continue
  }
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
  set x [expr {([lindex $driver 0] + $load_x) / 2.0 / $dbu}]
  set y [expr {([lindex $driver 1] + $load_y) / 2.0 / $dbu}]
  set name eco_${stage}_[incr buffered]
  insert_buffer -buffer_cell $electrical_buffer -net $net -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco: %s buffered at (%.1f, %.1f) um" [get_full_name $net] $x $y]
}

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
