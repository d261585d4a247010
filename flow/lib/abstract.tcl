# Abstract of the block, its LEF or its Liberty at one corner. Each corner
# has a session of its own, because with several corners loaded every view
# gets the slow corner's clock-to-output.

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set source $::env(SOURCE)
source flow/lib/kit.tcl
source flow/lib/load.tcl
source flow/$level/setup.tcl
set_thread_count 4

read_db $out/$source.odb
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $out}]
file mkdir $views

# Routed or only placed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # write_abstract_lef leaves out the pins' antenna areas, so the top could
  # not judge a net that ends on a pin of the block. The ratios inside come
  # from the block's own check, which needs wires.
  set inside ""
  if {$routed} {
    set inside $views/${design}_antenna_inside.txt
    check_antennas -verbose -report_file $inside
  }
  exec env ODB=$out/$source.odb LEF=$views/$design.lef INSIDE=$inside REPORT=$views/${design}_antenna.txt \
    openroad -python -no_init -exit flow/lib/lef_antenna.py >@ stdout 2>@ stderr
  if {$inside ne ""} {
    file delete $inside
  }
} else {
  read_liberty_views $corner
  read_sdc $sdc(abstract)
  source $platform_dir/setRC.tcl

  # A routed block is timed with its tree and the extraction of the view's
  # corner, a placed one with ideal clocks and estimated wires
  set spef $out/[expr {$corner eq "typ" ? "$source.spef" : "${source}_$corner.spef"}]
  if {$routed} {
    if {![file exists $spef]} {
      error "$source is routed, but its $corner extraction $spef is missing"
    }
    read_spef $spef
    set_propagated_clock [all_clocks]
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
