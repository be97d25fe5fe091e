# TILE VIEWS
# The make target runs one session for each corner, so that a view never takes another corner's
# clock to output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

# PARASITICS AND NETLIST
source $::env(NSC_SCRIPTS)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
if {$corner eq "slow"} {
  write_verilog $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
}

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, so the view is written from
# the functional SDC without its set_driving_cell.
set sdc_file [open $::env(NSC_CONSTRAINTS)/$::env(DESIGN_NAME)_func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc_file] ""]
close $sdc_file
set view_sdc $::env(OBJECTS_DIR)/view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# INPUT SLEW LIMIT
# The model gives the inputs no slew limit, so neither repair nor timing at the core saw the long
# nets into the tiles, up to 791 ps at SS. Every input takes the 320 ps that the tile's own cells
# are held to.
set lib_path $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
set lib_file [open $lib_path]
set text [read $lib_file]
close $lib_file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "$lib_path is not in ps"
}
set inputs [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : 320;" text]
if {$inputs == 0} {
  error "$lib_path has no input pin"
}
set lib_file [open $lib_path w]
puts -nonewline $lib_file $text
close $lib_file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
