NSC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = nsc_tile
export DESIGN_NICKNAME = nsc_tile
export WORK_HOME = $(NSC_ROOT)/build/nsc_tile
export NSC_FLOORPLAN = $(WORK_HOME)/floorplan
export NSC_CONSTRAINTS = $(NSC_ROOT)/constraints

# SYNTHESIS
NSC_RTL = $(shell cd $(NSC_ROOT) && python3 scripts/design_files.py designs/nsc_tile.json,design.json --top nsc_tile)
export VERILOG_FILES = $(addprefix $(NSC_ROOT)/,$(NSC_RTL))
export SDC_FILE = $(NSC_CONSTRAINTS)/nsc_tile_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# At this size the stock adder cells and the ABC pass inside synth miss the clock. Each neuron stays
# a module, so that equal registers in different neurons, such as the copies of the axon type, are
# never merged.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
-include $(NSC_FLOORPLAN)/floorplan.mk
export POST_FLOORPLAN_TCL = $(NSC_ROOT)/scripts/scan_replace.tcl
export PDN_TCL = $(NSC_ROOT)/flow/nsc_tile/pdn.tcl

# DESIGN RULES
# The flow's parasitics give the vias no resistance, and sign-off's found 20 to 28 pins up to 26 ps
# over the 320 ps slew limit, so every repair keeps 20% of margin on slew and load.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(NSC_FLOORPLAN)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(NSC_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(NSC_ROOT)/flow/global_connect.tcl
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
# Scan chains are stitched by location before the tree is built. Timing repair waits for the
# tree, since the port budgets count from its mean arrival and SDC_FILE is unset by then.
export NSC_SCRIPTS = $(NSC_ROOT)/scripts
export NSC_FLOW_SDC = $(NSC_CONSTRAINTS)/nsc_tile_flow.sdc
export PRE_CTS_TCL = $(NSC_ROOT)/flow/nsc_tile/pre_cts.tcl
export POST_CTS_TCL = $(NSC_ROOT)/flow/nsc_tile/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(NSC_ROOT)/flow/nsc_tile/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(NSC_ROOT)/flow/nsc_tile/post_global_route.tcl

# FINAL REPORT
# Sign-off measures the drop from the bumps on its own extraction, so the flow's own analysis of
# the grid, which fed nothing else and took most of the final report's time, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
