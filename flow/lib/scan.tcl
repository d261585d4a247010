# Scan stitching by location on the placed database. The flops are taken
# branch by branch of the clock tree, west to east, and cut into as many
# chains of equal length as there are scan_in pins. A lockup latch on the
# launching branch's clock sits wherever a chain passes to another branch.

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/lib/load.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
set_thread_count 4

read_db $out/3_place.odb
read_liberty_views slow
read_sdc [flow_sdc]
set_estimate_rc {}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Scan masters by function, from the cell Liberty: a test_cell group, or pins
# marked as scan data or scan enable. Each one's scan data input, scan output
# and clock pin come from the same cell.
set liberty_file [cell_lib slow]
set liberty [open $liberty_file]
set liberty_text [read $liberty]
close $liberty
set cell_starts {}
foreach match [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?\w+"?\s*\)} $liberty_text] {
  lappend cell_starts [lindex $match 0]
}
lappend cell_starts [string length $liberty_text]
set scan_pins [dict create]
foreach start [lrange $cell_starts 0 end-1] end [lrange $cell_starts 1 end] {
  set text [string range $liberty_text $start [expr {$end - 1}]]
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
  set signals [dict create]
  foreach {whole pin type} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?signal_type\s*:\s*"?(\w+)"?} $text] {
    dict set signals $type $pin
  }
  if {[string first test_cell $text] < 0 && ![dict exists $signals test_scan_in] &&
      ![dict exists $signals test_scan_enable]} {
    continue
  }
  if {![dict exists $signals test_scan_in] || ![dict exists $signals test_scan_out] ||
      ![regexp {clocked_on\s*:\s*"?\(?(\w+)} $text -> clock]} {
    puts "ERROR scan cell $cell in $liberty_file has no scan data input, scan output or clock pin"
    exit 1
  }
  dict set scan_pins $cell [dict create data [dict get $signals test_scan_in] \
    output [dict get $signals test_scan_out] clock $clock]
}
if {![dict size $scan_pins]} {
  puts "ERROR no scan cell in $liberty_file"
  exit 1
}
puts "scan masters [join [dict keys $scan_pins] { }]"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup_latch sg13g2_dllrq_1
set lockup_master [[ord::get_db] findMaster $lockup_latch]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set buffer_master [[ord::get_db] findMaster $port_buffer]
# The first stage of a two-flop synchronizer holds the register meta
set synchronizer_first_stage {*meta*}

proc location {inst} {
  return [$inst getLocation]
}

# A point 10 um inside the die from a pin on its north edge
proc pin_location {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x [expr {$y - 10 * $::dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_of {inst role} {
  return [$inst findITerm [dict get $::scan_pins [[$inst getMaster] getName] $role]]
}

# Scan flops of every drive strength, less the level's exclusions, by the
# clock net at their clock pin
set scan_flops {}
set masters_used [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_pins $master]} {
    lappend scan_flops $inst
    dict incr masters_used $master
  }
}
if {![llength $scan_flops]} {
  puts "ERROR no scan flops in $design"
  exit 1
}
puts "scan flops [llength $scan_flops]: [join [lmap {master count} $masters_used {list $master $count}] {, }]"

set excluded [dict create]
dict for {pattern reason} $scan_excluded {
  if {[string trim $reason] eq ""} {
    puts "ERROR scan exclusion $pattern has no reason"
    exit 1
  }
  set matched 0
  foreach inst $scan_flops {
    if {[string match $pattern [$inst getName]]} {
      dict set excluded $inst $pattern
      incr matched
    }
  }
  if {!$matched} {
    puts "ERROR scan exclusion $pattern matches no scan flop"
    exit 1
  }
  puts "excluded $matched: $pattern ($reason)"
}

set branches {}
foreach inst $scan_flops {
  if {![dict exists $excluded $inst]} {
    dict lappend branches [[pin_of $inst clock] getNet] $inst
  }
}

# Branches from west to east by their mean x, each one's flops by x
set ordered {}
dict for {net flops} $branches {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex [location $flop] 0]}]
  }
  lappend ordered [list [expr {$sum / [llength $flops]}] $net \
    [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]]
}
set ordered [lsort -real -index 0 $ordered]
set sequence {}
foreach entry $ordered {
  foreach flop [lindex $entry 2] {
    lappend sequence [list [lindex $entry 1] $flop]
  }
}

# Chains of equal length, each visited branch by branch, and inside a branch
# from the nearest flop to the nearest
# The level's own chains use the scan_in pins that nothing reads yet. At the
# top the others already lead into the banks' chains.
proc unread {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [unread $bterm]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
set chain_count [llength $ports]
puts "scan ports [join $ports { }]"
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set position [pin_location [$block findBTerm scan_in\[[lindex $ports $chain]\]]]
  set order {}
  set segment {}
  set segment_net ""
  foreach item [concat [lrange $sequence $first $last] {{"" ""}}] {
    lassign $item net flop
    if {$net ne $segment_net && [llength $segment]} {
      while {[llength $segment]} {
        set best 0
        set best_distance inf
        for {set k 0} {$k < [llength $segment]} {incr k} {
          set d [distance $position [location [lindex $segment $k]]]
          if {$d < $best_distance} {
            set best $k
            set best_distance $d
          }
        }
        set next [lindex $segment $best]
        lappend order $next
        set position [location $next]
        set segment [lreplace $segment $best $best]
      }
    }
    set segment_net $net
    if {$flop ne ""} {
      lappend segment $flop
    }
  }
  lappend chains $order
}

# A synchronizer's first stage must feed its own second stage alone, never
# a lockup latch, another flop's scan input or a scan_out buffer. It is
# taken off its place and put directly ahead of the flop that its Q drives
# at D, on that flop's chain. No chain then ends on a first stage, and none
# passes to another branch right after one.
proc second_stage {flop} {
  set net [[pin_of $flop output] getNet]
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $flop && [dict exists $::scan_pins [[$inst getMaster] getName]] &&
          [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    puts "ERROR synchronizer first stage [$flop getName] drives [llength $found] flops at D, not one"
    exit 1
  }
  return [lindex $found 0]
}
set first_stages 0
foreach flop $scan_flops {
  if {[dict exists $excluded $flop] || ![string match $synchronizer_first_stage [$flop getName]]} {
    continue
  }
  set second [second_stage $flop]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set at [lsearch -exact [lindex $chains $chain] $flop]
    if {$at >= 0} {
      lset chains $chain [lreplace [lindex $chains $chain] $at $at]
    }
  }
  set placed 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set at [lsearch -exact [lindex $chains $chain] $second]
    if {$at >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] $at $flop]
      set placed 1
    }
  }
  if {!$placed} {
    puts "ERROR second stage [$second getName] of [$flop getName] is on no chain"
    exit 1
  }
  incr first_stages
}
puts "synchronizer first stages ahead of their second stages: $first_stages"

# A register on a hardened block's clock net (each bank's reset flop) is
# clocked from the trunk's leg to that block, at the block's own arrival and
# well ahead of the register tree. At a chain's start or end its scan input
# or output would join a scan port, and it would count as a port register,
# timed against the port budgets at the tree's arrival. Each such flop is
# moved inside its chain, ahead of the nearest flop that neither follows a
# synchronizer's first stage nor is itself on a block's clock net.
proc on_block_clock {flop} {
  set net [[pin_of $flop clock] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] in $::black_boxes} {
      return 1
    }
  }
  return 0
}
proc fits_before {order k} {
  set before [lindex $order [expr {$k - 1}]]
  set after [lindex $order $k]
  return [expr {![string match $::synchronizer_first_stage [$before getName]] &&
                ![on_block_clock $before] && ![on_block_clock $after]}]
}
set moved_inside 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  foreach end {0 end} {
    while {[llength $order] >= 3 && [on_block_clock [set flop [lindex $order $end]]]} {
      set order [lreplace $order $end $end]
      set length [llength $order]
      set at -1
      if {$end eq "0"} {
        for {set k 1} {$k < $length} {incr k} {
          if {[fits_before $order $k]} {
            set at $k
            break
          }
        }
      } else {
        for {set k [expr {$length - 1}]} {$k >= 1} {incr k -1} {
          if {[fits_before $order $k]} {
            set at $k
            break
          }
        }
      }
      if {$at < 0} {
        puts "ERROR chain [lindex $ports $chain] has no place inside it for [$flop getName]"
        exit 1
      }
      set order [linsert $order $at $flop]
      incr moved_inside
    }
  }
  lset chains $chain $order
}
puts "registers on a block's clock net moved inside their chains: $moved_inside"

# The Q net of a flop, made if Q is open
proc output_net {flop} {
  set output [pin_of $flop output]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $::block [$flop getName]_q]
  }
  return [$output getNet]
}

# A cell placed at a location, legalized later
proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A deliberate fault for the stage's own bad input, applied to the chains
# before they are stitched
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# Stitch. Each chain starts at a buffer by its scan_in pin and ends at a
# buffer by its scan_out pin, which the RTL tied low until now.
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex $ports $chain]
  set input [$block findBTerm scan_in\[$port\]]
  set output [$block findBTerm scan_out\[$port\]]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block scan_in_port_$port]
  }
  set tie_net [$output getNet]
  if {$tie_net ne "NULL"} {
    $output disconnect
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set buffer [add_cell $buffer_master scan_in_buffer_$port [pin_location $input]]
  [$buffer findITerm A] connect [$input getNet]
  set data [odb::dbNet_create $block scan_in_$port]
  [$buffer findITerm X] connect $data
  set previous ""
  foreach flop [lindex $chains $chain] {
    set clock [[pin_of $flop clock] getNet]
    # No latch goes ahead of a register on a block's clock net: that clock
    # arrives ahead of the tree by the block's own insertion delay, so data
    # from the tree's flops comes after its hold time anyway, and a latch
    # that passes only on the tree's falling edge left too little of the
    # cycle for setup (-0.440 ns at slow in run 025)
    if {$previous ne "" && $clock ne [[pin_of $previous clock] getNet] && ![on_block_clock $flop]} {
      set name scan_lockup_$latches
      set latch [add_cell $lockup_master $name [location $previous]]
      set tie [add_cell $tie_master ${name}_tie [location $previous]]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[pin_of $previous clock] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $data
      incr latches
    }
    [pin_of $flop data] disconnect
    [pin_of $flop data] connect $data
    set data [output_net $flop]
    set previous $flop
  }
  set buffer [add_cell $buffer_master scan_out_buffer_$port [pin_location $output]]
  [$buffer findITerm A] connect $data
  set port_net [odb::dbNet_create $block scan_out_$port]
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  puts "chain $port: [llength [lindex $chains $chain]] flops, from [[lindex $chains $chain 0] getName] to [[lindex $chains $chain end] getName]"
}
puts "lockup latches $latches"

# Every scan flop outside the exclusions must now be on a chain. The chains
# are traced again from the scan_in pins through the nets just made, so that
# a flop the ordering lost is caught as well as a broken link.
set on_chain [dict create]
set problems {}
foreach port $ports {
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  set flops 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $scan_pins $master] && $pin eq [dict get $scan_pins $master data]} {
        lappend next [list $inst flop]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend next [list $inst latch]
      } elseif {[string match scan_*_buffer_$port [$inst getName]] && $pin eq "A"} {
        lappend next [list $inst buffer]
      }
    }
    if {[llength $next] != 1} {
      lappend problems "chain $port [expr {[llength $next] ? {forks} : {ends}}] after $flops flops at [$net getName]"
      break
    }
    lassign [lindex $next 0] inst kind
    if {$kind eq "flop"} {
      if {[dict exists $on_chain $inst]} {
        lappend problems "chain $port loops at [$inst getName]"
        break
      }
      dict set on_chain $inst $port
      if {!$flops && [on_block_clock $inst]} {
        lappend problems "chain $port starts at [$inst getName], on a block's clock net"
      }
      set last_flop $inst
      incr flops
      set net [[pin_of $inst output] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } elseif {[$inst getName] eq "scan_in_buffer_$port"} {
      set net [[$inst findITerm X] getNet]
    } else {
      set port_net [[$inst findITerm X] getNet]
      if {$port_net eq "NULL" || [$block findBTerm scan_out\[$port\]] ni [$port_net getBTerms]} {
        lappend problems "chain $port does not reach scan_out\[$port\]"
      }
      if {$flops && [on_block_clock $last_flop]} {
        lappend problems "chain $port ends at [$last_flop getName], on a block's clock net"
      }
      break
    }
    if {$net eq "NULL"} {
      lappend problems "chain $port ends after $flops flops at an open output"
      break
    }
  }
}
set unchained {}
foreach inst $scan_flops {
  if {[dict exists $excluded $inst]} {
    if {[dict exists $on_chain $inst]} {
      lappend problems "excluded flop [$inst getName] is on chain [dict get $on_chain $inst]"
    }
  } elseif {![dict exists $on_chain $inst]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] of [llength $scan_flops] scan flops are on no chain: [join [lrange $unchained 0 9] {, }][expr {[llength $unchained] > 10 ? {, ...} : {}}]"
}
puts "scan flops on chains [dict size $on_chain] of [llength $scan_flops], excluded [dict size $excluded]"
if {[llength $problems]} {
  foreach problem $problems {
    puts "ERROR $problem"
  }
  exit 1
}

# The functional SDC holds scan_en and test_mode by case analysis, so
# placement left them without a port buffer and a tree. Lifted here, the
# case lets repair treat them as the inputs they are in the test modes.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  lassign [pin_location $bterm] x y
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Legal placement, supplies, and repair of the new wires
global_connect
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
write_db $out/4_1_scan.odb
