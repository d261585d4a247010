# Slow and fast views in one session, for repair at both corners

proc read_corner_views {} {
  global macros black_boxes
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [cell_lib $corner]
    foreach macro $macros {
      read_liberty -corner $corner [sram_lib $macro $corner]
    }
    foreach block $black_boxes {
      read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
  }
}

# Setup and hold at both corners, the worst paths to text files
proc report_corners {stage} {
  global out
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack \
      -fields {slew cap input_pins fanout} -digits 3 > $out/${stage}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack \
      -fields {slew cap input_pins fanout} -digits 3 > $out/${stage}_hold_$corner.txt
    puts [format "%s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}
