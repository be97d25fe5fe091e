# SCAN HOLD REPAIR
set scan_inputs [get_pins -hierarchical */SI]
unset_path_exceptions -hold -to $scan_inputs
global_route -start_incremental
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_hold.rpt

source $::env(NSC_SCRIPTS)/stage_figures.tcl
