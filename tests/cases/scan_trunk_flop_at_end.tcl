# Deliberate fault for the scan stage at the top: the first register on a
# block's clock net is moved to the end of the last chain, where it would be
# a port register clocked from the trunk's leg
foreach chain_order $chains {
  foreach flop $chain_order {
    if {[on_block_clock $flop]} {
      set trunk_flop $flop
      break
    }
  }
  if {[info exists trunk_flop]} {
    break
  }
}
set chains [lmap order $chains {lsearch -all -inline -not -exact $order $trunk_flop}]
lset chains end [concat [lindex $chains end] [list $trunk_flop]]
