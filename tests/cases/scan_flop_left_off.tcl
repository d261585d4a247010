# Deliberate fault for the scan stage: the last chain's first flop is dropped
# from the order, so it is never stitched
set chains [lreplace $chains end end [lrange [lindex $chains end] 1 end]]
