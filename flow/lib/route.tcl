# Detailed routing stage, with filler cells placed before it

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/lib/load.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/$level/setup.tcl
set_thread_count $route_threads

read_db $out/5_1_grt.odb
read_corner_views
set ::clock_tree_built 1

# Fillers without decap, which routes clean in this kit
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
global_connect

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Antenna repair, each round with another detailed route. The fillers make
# room for the diodes first.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $out/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $out/5_route_antennas.txt
write_db $out/5_route.odb

# Extracted timing, slow corner at maximum RC and fast at minimum
extract_corners 5_route
read_sdc_on_extraction 5_route
report_corners 5_route
report_design_area
