# Transfers between clk and axi_clk on the top's final database: the worst
# setup and hold slack in each direction at slow and fast, and the pin skew
# that the block tolerates each way

set level greta_pb
set out $::env(FROM_DIR)
source flow/lib/kit.tcl
source flow/lib/load.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/$level/setup.tcl
set_thread_count 4

read_db $out/6_final.odb
read_corner_views
set ::clock_tree_built 1

# As the final stage reads them
read_corner_parasitics 6_final
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_corner_parasitics 6_final

# The functional constraints add the skew to every such transfer, so the
# skew allowed is that figure plus the slack of the check it works against
set sdc_text [read [set file [open $sdc(func)]]]
close $file
if {![regexp -line {^set pin_skew ([0-9.]+)$} $sdc_text -> pin_skew]} {
  error "clock_skew: $sdc(func) sets no pin_skew"
}

set lines {}
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -scenes $corner -group_path_count 10000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "clock_skew: no $check path from $from to $to at $corner"
      }
      set worst [get_property [lindex $paths 0] slack]
      foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set slack($from,$to,$corner,$check) $worst
      lappend lines [format "%-8s %-8s %-5s %-6s %8.3f ns  %4d endpoints" \
        $from $to $corner $check $worst [llength $paths]]
    }
  }
}

# axi_clk late at its pin works against clk to axi_clk hold and axi_clk to
# clk setup, early against the other two
proc worst_of {pairs} {
  global slack
  set worst {}
  foreach key $pairs {
    foreach corner {slow fast} {
      set value $slack([lindex $key 0],[lindex $key 1],$corner,[lindex $key 2])
      if {$worst eq {} || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set late [expr {$pin_skew + [worst_of {{clk axi_clk hold} {axi_clk clk setup}}]}]
set early [expr {$pin_skew + [worst_of {{clk axi_clk setup} {axi_clk clk hold}}]}]

set report [open $::env(SKEW_OUT) w]
puts $report "from     to       corner check     slack (with $pin_skew ns of pin skew)"
foreach line $lines {
  puts $report $line
}
puts $report [format "axi_clk late at its pin by up to %.3f ns, early by up to %.3f ns" $late $early]
close $report
puts [format "clock_skew: axi_clk may arrive up to %.3f ns after clk and %.3f ns before it" $late $early]
