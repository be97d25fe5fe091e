# PORT BUDGETS ON THE BUILT TREE
# The port budgets count from the tree's mean arrival, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(NSC_FLOW_SDC)

# Scan enable switches only with the 10 ns test clock, where the shift mode times it, and the
# functional mode holds it low. Repair keeps its hold paths but not its setup at 909 ps, which no
# buffering of a 500 ps port budget into the root gate can meet.
set_false_path -setup -from [get_ports scan_en]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Scan shift paths from flop to flop keep 15 ps of hold margin, against the flow's 20 ps elsewhere.
# At 20 ps they took 1,773 buffers, one on nearly every scan input, and the tile's detailed routing
# ran for 166 minutes. Placed and unbuffered, 1,269 of those inputs had 15 to 20 ps of slack.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing_helper
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(NSC_SCRIPTS)/stage_figures.tcl
global_connect
