# TILE VIEWS
# The make target runs one session for each corner, so that a view never takes the other
# corner's clock to output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(NSC_CONSTRAINTS)/$::env(DESIGN_NAME)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# write_timing_model would count the clock port's driver into every arc, so the clock port
# gets an ideal driver here.
set_drive 0 [get_ports core_clk]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
