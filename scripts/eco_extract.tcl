source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The routed database: the flow's own by default, or the one that an earlier ECO stage wrote
# (ECO_SOURCE), for a round of flavour swaps on the wires of each new routing.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_fillcell"}]
read_db $::env(RESULTS_DIR)/$eco_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The ECO reads these in a session of its own, because extraction drops the router's patches
# from the database, and detailed routing then saw 441,675 violations in what it had left clean.
source $::env(NSC_SCRIPTS)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
