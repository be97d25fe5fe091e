NSC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = nsc_core
export DESIGN_NICKNAME = nsc_core
export WORK_HOME = $(NSC_ROOT)/build/nsc_core
export NSC_FLOORPLAN = $(WORK_HOME)/floorplan
export NSC_CONSTRAINTS = $(NSC_ROOT)/constraints
NSC_TILE_VIEWS = $(NSC_ROOT)/build/nsc_tile/views
NSC_MACROS = fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64

# HARDENED TILE AND SRAM MACROS
# The early variant, which CI synthesizes for the early sign-off, takes the tile as a black box from
# its RTL, since no tile view exists yet at that point.
NSC_MACRO_LIBS = $(foreach macro,$(NSC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
NSC_MACRO_LEFS = $(foreach macro,$(NSC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ifeq ($(FLOW_VARIANT),early)
export SYNTH_BLACKBOXES = nsc_tile
export ADDITIONAL_LEFS = $(NSC_MACRO_LEFS)
export ADDITIONAL_LIBS = $(NSC_MACRO_LIBS)
NSC_TILE_SLOW =
NSC_TILE_FAST =
NSC_TILE_TYPICAL =
NSC_RTL = $(shell cd $(NSC_ROOT) && python3 scripts/design_files.py design.json --top nsc_core)
else
export ADDITIONAL_LEFS = $(NSC_TILE_VIEWS)/nsc_tile.lef $(NSC_MACRO_LEFS)
export ADDITIONAL_LIBS = $(NSC_MACRO_LIBS) $(NSC_TILE_VIEWS)/nsc_tile_slow.lib
NSC_TILE_SLOW = $(NSC_TILE_VIEWS)/nsc_tile_slow.lib
NSC_TILE_FAST = $(NSC_TILE_VIEWS)/nsc_tile_fast.lib
NSC_TILE_TYPICAL = $(NSC_TILE_VIEWS)/nsc_tile_typical.lib
NSC_RTL = $(shell cd $(NSC_ROOT) && python3 scripts/design_files.py design.json --top nsc_core --hardened nsc_tile)
endif

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(NSC_ROOT)/,$(NSC_RTL))
export SDC_FILE = $(NSC_CONSTRAINTS)/nsc_core_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NSC_MACRO_LIBS) $(NSC_TILE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NSC_MACRO_LIBS) $(NSC_TILE_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(NSC_MACRO_LIBS) $(NSC_TILE_TYPICAL)
# Half the tile's hold margin. At 20 ps, hold repair after the tree put in about 3,800 buffers,
# most of them on scan inputs, and some on port paths that then missed setup.
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# DESIGN RULES
# As in the tile, sign-off found 91 pins over the 320 ps slew limit after a flow that repaired
# without margin, so every repair keeps 20% of margin on slew and load.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# FLOORPLAN
# Rows stop 4.4 um short of every macro, so that no row, tap or cell is left in the channels
# between tiles.
-include $(NSC_FLOORPLAN)/floorplan.mk
export POST_FLOORPLAN_TCL = $(NSC_ROOT)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(NSC_FLOORPLAN)/macros.tcl
export MACRO_ROWS_HALO_X = 4.4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(NSC_ROOT)/flow/nsc_core/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(NSC_FLOORPLAN)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(NSC_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(NSC_ROOT)/flow/global_connect.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# Scan chains are stitched and the SRAM clock pins taken off the net before the tree; timing
# repair waits for the tree, as in the tile.
export NSC_SCRIPTS = $(NSC_ROOT)/scripts
export NSC_FLOW_SDC = $(NSC_CONSTRAINTS)/nsc_core_flow.sdc
export NSC_TILE_VIEWS
export PRE_CTS_TCL = $(NSC_ROOT)/flow/nsc_core/pre_cts.tcl
export POST_CTS_TCL = $(NSC_ROOT)/flow/nsc_core/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(NSC_ROOT)/flow/nsc_core/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(NSC_ROOT)/flow/nsc_core/post_global_route.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(NSC_ROOT)/flow/nsc_core/pre_final_report.tcl
export ADDITIONAL_GDS = $(NSC_ROOT)/build/nsc_tile/results/asap7/nsc_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# FINAL REPORT
# Sign-off measures the drop from the bumps on its own extraction, so the flow's own analysis of
# the grid, which fed nothing else and took most of the final report's time, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
