# ECO ON THE ROUTED DATABASE
# Slew and capacitance repair on the final layout of the base variant, with only new and resized
# cells free to move, then incremental global and detailed routing and fill. The result is the
# eco variant's 5_route.odb, from which the stock finish and GDS stages run.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(NSC_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# CELLS BEFORE
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# VIOLATIONS ON THE EXTRACTED LAYOUT
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# repair_design works on estimated parasitics, which read the long nets' slew low, so it gets a
# 20% margin against the limits that the extracted layout misses.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 940 "ECO changed [llength $changed] cells."
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or moved are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 941 "ECO reroutes [dict size $touched] nets."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
