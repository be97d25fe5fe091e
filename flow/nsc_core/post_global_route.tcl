source $::env(NSC_SCRIPTS)/stage_figures.tcl
global_connect
