# Constraints of one mode as plain SDC, from a level's final database

set level $::env(LEVEL)
set mode $::env(MODE)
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

# The mode's SDC counts its port budgets from the mean clock arrival, so it is
# read between the two reads of the extraction, as the final stage does.
# write_sdc then names the register nearest that mean as each budget's
# reference pin, and the written file needs no helper to be read.
read_corner_parasitics 6_final
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]
read_corner_parasitics 6_final

write_sdc -no_timestamp $::env(SDC_OUT)
puts "$level $mode: [llength [all_clocks]] clocks, written to $::env(SDC_OUT)"
