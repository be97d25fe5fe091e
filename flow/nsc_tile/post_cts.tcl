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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(NSC_SCRIPTS)/stage_figures.tcl
global_connect
