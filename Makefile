# DEFAULT
# Every result is rebuilt from committed files; build/ may start empty. The hand-off views of each
# level (GDS, LEF, Liberty and SPEF for each corner, netlist and SDC) land in build/LEVEL/views.
.PHONY: all test check-reset-x check-gating check-scan signoff signoff-tile signoff-core signoff-own
all: tile-views core-views

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each and the project's own
# checks. Whatever does not wait on another runs beside it: the tile's sign-off beside the core's
# flow, the scan flushes beside the sign-off runs, and the own checks beside each other. The core's
# sign-off waits for the tile's, since its levels check reads that verdict. Jobs off the critical
# path (the flow, then the core's sign-off) run at a lower priority, so that they take only the
# cores that the flow leaves idle. A failed job stops only what waits on it, so that the core is
# still built when the tile's sign-off fails.
SIGNOFF_JOBS := 5
BESIDE := nice -n 10
signoff:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-tile signoff-core signoff-own signoff-load power-table \
	  check-scan check-reset-x check-gating check-floorplan

signoff-tile: tile-views
	$(BESIDE) signoff run signoff/nsc_tile.toml

signoff-core: core-views signoff-tile
	signoff run signoff/nsc_core.toml

signoff-own: signoff-core
	$(MAKE) --no-print-directory -k check-slvt check-macro-enable check-flat-timing check-clock-levels check-power-ratio

# Power and drop of each level at idle and at 10% load, each run in a folder of its own. The tile's
# runs include lvs, since the core takes a tile's power only from a run that has read the tile's GDS,
# and each core run takes its tiles' power from the tile's run of the same window.
LOAD_RUNS := idle load10
TILE_LOAD_SIGNOFF := $(LOAD_RUNS:%=signoff-tile-%)
CORE_LOAD_SIGNOFF := $(LOAD_RUNS:%=signoff-core-%)
.PHONY: signoff-load power-table $(TILE_LOAD_SIGNOFF) $(CORE_LOAD_SIGNOFF)
signoff-load: $(TILE_LOAD_SIGNOFF) $(CORE_LOAD_SIGNOFF)

$(TILE_LOAD_SIGNOFF): signoff-tile-%: tile-views
	$(BESIDE) signoff run signoff/nsc_tile.toml --only power,ir,lvs -D load_run=test=$* -D load_start=$*_start_ns \
	  -D load_end=$*_end_ns --out build/signoff_tile_$*

$(CORE_LOAD_SIGNOFF): signoff-core-%: core-views signoff-tile-%
	$(BESIDE) signoff run signoff/nsc_core.toml --only power,ir -D load_run=test=$* -D load_start=$*_start_ns \
	  -D load_end=$*_end_ns -D tile_report=build/signoff_tile_$*/report.json --out build/signoff_core_$*

# Power and drop of the six runs against the power ratios and the drop limit
power-table: signoff-tile signoff-core $(CORE_LOAD_SIGNOFF)
	python3 scripts/power_table.py --out build/checks/power_table.rst

# TESTS
# What CI runs: sign-off of function at both levels (lock, design, bench, mutants) beside the
# tile's flow through global placement and the early sign-off of both levels.
test:
	scripts/test.sh

# Share of flops behind a clock gate, over the placed tile and core
check-gating: tile-place core-place
	openroad -python -exit scripts/check_gating.py $(TILE_RESULTS)/3_place.odb $(CORE_RESULTS)/3_place.odb

# Floorplan, pin, layer and scan targets of the core, on its placed and its final layout
.PHONY: check-floorplan check-floorplan-placed check-floorplan-final
check-floorplan: check-floorplan-placed check-floorplan-final

check-floorplan-placed: core-place
	openroad -python -exit scripts/check_floorplan.py core $(CORE_RESULTS)/3_place.odb --config flow/nsc_core/config.mk

check-floorplan-final: core-final
	openroad -python -exit scripts/check_floorplan.py core $(CORE_RESULTS)/6_final.odb --config flow/nsc_core/config.mk

# Scan shift through every chain of the final netlists, traced and simulated: the tile's two, then
# the core's seventeen, sixteen of which pass through the tiles
.PHONY: check-scan-tile check-scan-core
check-scan: check-scan-tile check-scan-core

check-scan-tile: tile-final
	mkdir -p build/scan/nsc_tile
	echo "read_db $(TILE_RESULTS)/6_final.odb; write_verilog build/scan/nsc_tile/nsc_tile.v" | openroad -no_init -exit
	python3 scripts/check_scan.py nsc_tile build/scan/nsc_tile build/scan/nsc_tile/nsc_tile.v

check-scan-core: core-final check-scan-tile
	mkdir -p build/scan/nsc_core
	echo "read_db $(CORE_RESULTS)/6_final.odb; write_verilog build/scan/nsc_core/nsc_core.v" | openroad -no_init -exit
	python3 scripts/check_scan.py nsc_core build/scan/nsc_core build/scan/nsc_core/nsc_core.v build/scan/nsc_tile/nsc_tile.v

# Four-state reset simulation in Icarus: no control output unknown after reset
check-reset-x:
	scripts/check_reset_x.sh

# PHYSICAL FLOW
# Each stage runs only when the hash of its inputs changes, and ORFS keeps its database. A stage
# hashes the database that the stage before it wrote, so a rerun that changes nothing stops there.
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no
# scan twin, so synthesis must not use it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Detailed routing gives the same layout again only at the same thread count, so it is pinned. The
# flow takes fourteen of the machine's fifteen cores, since little runs beside it while it routes.
# Its own steps run one at a time (-j1), since its do- targets name no order among themselves.
FLOW_THREADS := 14
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
STD_LEFS := '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef'

TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/nsc_tile/config.mk
TILE_RESULTS := build/nsc_tile/results/asap7/nsc_tile/base
TILE_STAMPS := $(FLOW_BUILD)/nsc_tile
TILE_RTL = $(shell python3 scripts/design_files.py designs/nsc_tile.json,design.json --top nsc_tile)
TILE_SDC := $(wildcard constraints/nsc_tile_*.sdc)
TILE_CONFIG := flow/nsc_tile/config.mk flow/global_connect.tcl scripts/design_files.py

CORE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/nsc_core/config.mk
CORE_RESULTS := build/nsc_core/results/asap7/nsc_core/base
CORE_STAMPS := $(FLOW_BUILD)/nsc_core
CORE_LOGS := build/nsc_core/logs/asap7/nsc_core/base
CORE_RTL = $(shell python3 scripts/design_files.py design.json --top nsc_core --hardened nsc_tile)
CORE_SDC := $(wildcard constraints/nsc_core_*.sdc)
CORE_CONFIG := flow/nsc_core/config.mk flow/global_connect.tcl scripts/design_files.py
TILE_VIEWS := build/nsc_tile/views
ECO_SCRIPTS := scripts/eco_extract.tcl scripts/eco.tcl scripts/via_resistance.tcl

# A stamp is rewritten only when the hash of its inputs differs from the last one.
define content_stamp
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-views tile-report tile-report-final
.PHONY: core-synth core-synth-early core-floorplan core-place core-report ci-flow

# Tile
tile-synth: $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place: $(TILE_STAMPS)/place.done
tile-cts: $(TILE_STAMPS)/cts.done
tile-grt: $(TILE_STAMPS)/grt.done
tile-route: $(TILE_STAMPS)/route.done
tile-eco: $(TILE_STAMPS)/eco.done
tile-final: $(TILE_STAMPS)/final.done
tile-views: $(TILE_STAMPS)/views.done

TILE_CTS_HOOKS := flow/nsc_tile/pre_cts.tcl flow/nsc_tile/post_cts.tcl scripts/scan_stitch.tcl scripts/stage_figures.tcl

$(eval $(call content_stamp,$(TILE_STAMPS)/synth.sha,$$(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG),))
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan.sha,$(TILE_RESULTS)/1_2_yosys.v $(TILE_SDC) $(TILE_CONFIG) scripts/floorplan.py scripts/scan_replace.tcl flow/nsc_tile/pdn.tcl,$(TILE_STAMPS)/synth.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/place.sha,$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc build/nsc_tile/floorplan/pins.tcl $(TILE_CONFIG),$(TILE_STAMPS)/floorplan.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/cts.sha,$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_SDC) $(TILE_CONFIG) $(TILE_CTS_HOOKS),$(TILE_STAMPS)/place.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/grt.sha,$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc flow/nsc_tile/pre_global_route.tcl flow/nsc_tile/post_global_route.tcl,$(TILE_STAMPS)/cts.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/route.sha,$(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc,$(TILE_STAMPS)/grt.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/eco.sha,$(TILE_RESULTS)/5_3_fillcell.odb $(TILE_RESULTS)/5_route.sdc $(TILE_SDC) $(ECO_SCRIPTS),$(TILE_STAMPS)/route.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/final.sha,$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc,$(TILE_STAMPS)/eco.done))
$(eval $(call content_stamp,$(TILE_STAMPS)/views.sha,$(TILE_RESULTS)/6_final.odb constraints/nsc_tile_func.sdc scripts/write_views.tcl scripts/via_resistance.tcl,$(TILE_STAMPS)/final.done))

$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.sha
	rm -f $(TILE_RESULTS)/1_*
	$(TILE_ORFS) synth
	touch $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.sha
	python3 scripts/floorplan.py tile --netlist $(TILE_RESULTS)/1_2_yosys.v --lef $(STD_LEFS) --out build/nsc_tile/floorplan
	$(TILE_ORFS) do-floorplan
	touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-place
	touch $@

# Scan chains, the clock tree and timing repair on the built tree
$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.sha
	rm -f $(TILE_RESULTS)/4_*
	$(TILE_ORFS) do-cts
	touch $@

# Global routing ends with its own repair. Overflow and slack are judged here, before detailed routing.
$(TILE_STAMPS)/grt.done: $(TILE_STAMPS)/grt.sha
	rm -f $(TILE_RESULTS)/5_*
	$(TILE_ORFS) do-grt
	touch $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.sha
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO on the routed layout with the extracted parasitics: threshold-flavour swaps at both levels,
# then at the core buffers and sizes for what the swaps leave, with the changed nets routed again,
# and a round of swaps on the new wires. The core repeats the routing round, at most three times,
# until it finds nothing over sign-off's limits, since a swap cannot mend a buffer that is already
# the fastest flavour of its size. The result replaces 5_route.odb.
$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/eco.sha
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	touch $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.sha
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_ORFS) do-finish do-gds
	test -s $(TILE_RESULTS)/6_final.odb && test -s $(TILE_RESULTS)/6_final.gds
	touch $@

# One session for each corner, so that no view takes another corner's clock to output.
$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/views.sha
	mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEWS)/*
	for corner in slow typical fast; do \
	  $(TILE_ORFS) CORNERS=$$corner VIEW_DIR=$(CURDIR)/$(TILE_VIEWS) VIEW_SOURCE=6_final \
	    RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run; \
	  test -s $(TILE_VIEWS)/nsc_tile_$$corner.lib || exit 1; \
	done
	test -s $(TILE_VIEWS)/nsc_tile.lef && test -s $(TILE_VIEWS)/nsc_tile.v
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/nsc_tile.gds
	cp constraints/nsc_tile_func.sdc constraints/nsc_tile_shift.sdc $(TILE_VIEWS)/
	touch $@

tile-report: tile-place
	$(TILE_ORFS) REPORT_SOURCE=3_place RUN_SCRIPT=$(CURDIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_place run

tile-report-final: tile-final
	$(TILE_ORFS) REPORT_SOURCE=6_final RUN_SCRIPT=$(CURDIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_final run

# Layout pictures for the run records, as runs/LEVEL_STAGE_RUN.png
RUN ?= 1
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef $(TILE_VIEWS)/nsc_tile.lef
define layout_picture
	echo "read_db $(1); write_def $(2).def" | openroad -no_init -exit
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(PICTURE_LEFS)" $(6) \
	  PICTURE_DEF=$(2).def PICTURE_PNG=$(3) PICTURE_WIDTH=$(4) PICTURE_HEIGHT=$(5) klayout -zz -r scripts/layout_picture.py
	test -s $(3)
endef

.PHONY: tile-picture tile-route-picture core-picture core-route-picture
tile-picture: tile-place
	$(call layout_picture,$(TILE_RESULTS)/3_place.odb,$(TILE_STAMPS)/3_place,runs/tile_place_$(RUN).png,400,800)

tile-route-picture: tile-final
	$(call layout_picture,$(TILE_RESULTS)/6_final.odb,$(TILE_STAMPS)/6_final,runs/tile_route_$(RUN).png,400,800)

core-picture: core-place
	$(call layout_picture,$(CORE_RESULTS)/3_place.odb,$(CORE_STAMPS)/3_place,runs/core_place_$(RUN).png,800,450)

core-route-picture: core-final
	$(call layout_picture,$(CORE_RESULTS)/6_final.odb,$(CORE_STAMPS)/6_final,runs/core_route_$(RUN).png,800,450)

# Floorplan pictures: tiles, macros, channels and pin sides, without the mesh above M6
.PHONY: tile-floorplan-picture core-floorplan-picture
tile-floorplan-picture: tile-final
	$(call layout_picture,$(TILE_RESULTS)/6_final.odb,$(TILE_STAMPS)/6_floorplan,runs/tile_floorplan_$(RUN).png,400,800,PICTURE_STYLE=floorplan PICTURE_LAYERS="M5 M6")

core-floorplan-picture: core-final
	$(call layout_picture,$(CORE_RESULTS)/6_final.odb,$(CORE_STAMPS)/6_floorplan,runs/core_floorplan_$(RUN).png,800,450,PICTURE_STYLE=floorplan)

# Core
.PHONY: core-cts core-grt core-route core-eco core-final core-views
core-synth: $(CORE_STAMPS)/synth.done
core-floorplan: $(CORE_STAMPS)/floorplan.done
core-place: $(CORE_STAMPS)/place.done
core-cts: $(CORE_STAMPS)/cts.done
core-grt: $(CORE_STAMPS)/grt.done
core-route: $(CORE_STAMPS)/route.done
core-eco: $(CORE_STAMPS)/eco.done
core-final: $(CORE_STAMPS)/final.done
core-views: $(CORE_STAMPS)/views.done

CORE_CTS_HOOKS := flow/nsc_core/pre_cts.tcl flow/nsc_core/post_cts.tcl scripts/core_scan_stitch.tcl scripts/stage_figures.tcl
CORE_VIEWS := build/nsc_core/views

$(eval $(call content_stamp,$(CORE_STAMPS)/synth.sha,$$(CORE_RTL) $(CORE_SDC) $(CORE_CONFIG) $(TILE_VIEWS)/nsc_tile.lef $(TILE_VIEWS)/nsc_tile_slow.lib $(TILE_VIEWS)/nsc_tile_fast.lib,$(TILE_STAMPS)/views.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/floorplan.sha,$(CORE_RESULTS)/1_2_yosys.v $(CORE_SDC) $(CORE_CONFIG) scripts/floorplan.py scripts/scan_replace.tcl flow/nsc_core/pdn.tcl,$(CORE_STAMPS)/synth.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/place.sha,$(CORE_RESULTS)/2_floorplan.odb $(CORE_RESULTS)/2_floorplan.sdc build/nsc_core/floorplan/pins.tcl $(CORE_CONFIG),$(CORE_STAMPS)/floorplan.done))

$(eval $(call content_stamp,$(CORE_STAMPS)/cts.sha,$(CORE_RESULTS)/3_place.odb $(CORE_RESULTS)/3_place.sdc $(CORE_SDC) $(CORE_CONFIG) $(CORE_CTS_HOOKS),$(CORE_STAMPS)/place.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/grt.sha,$(CORE_RESULTS)/4_cts.odb $(CORE_RESULTS)/4_cts.sdc flow/nsc_core/pre_global_route.tcl flow/nsc_core/post_global_route.tcl,$(CORE_STAMPS)/cts.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/route.sha,$(CORE_RESULTS)/5_1_grt.odb $(CORE_RESULTS)/5_1_grt.sdc,$(CORE_STAMPS)/grt.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/eco.sha,$(CORE_RESULTS)/5_3_fillcell.odb $(CORE_RESULTS)/5_route.sdc $(CORE_SDC) $(ECO_SCRIPTS) scripts/eco_route.tcl flow/nsc_core/pre_global_route.tcl,$(CORE_STAMPS)/route.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/final.sha,$(CORE_RESULTS)/5_route.odb $(CORE_RESULTS)/5_route.sdc flow/nsc_core/pre_final_report.tcl $(TILE_RESULTS)/6_final.gds,$(CORE_STAMPS)/eco.done))
$(eval $(call content_stamp,$(CORE_STAMPS)/views.sha,$(CORE_RESULTS)/6_final.odb constraints/nsc_core_func.sdc scripts/write_views.tcl scripts/via_resistance.tcl,$(CORE_STAMPS)/final.done))

$(CORE_STAMPS)/synth.done: $(CORE_STAMPS)/synth.sha
	rm -f $(CORE_RESULTS)/1_*
	$(CORE_ORFS) synth
	touch $@

$(CORE_STAMPS)/floorplan.done: $(CORE_STAMPS)/floorplan.sha
	python3 scripts/floorplan.py core --netlist $(CORE_RESULTS)/1_2_yosys.v --lef $(STD_LEFS) $(TILE_VIEWS)/nsc_tile.lef \
	  '$(FLOW_HOME)/platforms/asap7/lef/fake*.lef' --out build/nsc_core/floorplan
	cmp build/nsc_core/floorplan/bumps.toml signoff/nsc_core_bumps.toml || \
	  (echo "signoff/nsc_core_bumps.toml is out of date: copy build/nsc_core/floorplan/bumps.toml" && false)
	$(CORE_ORFS) do-floorplan
	touch $@

$(CORE_STAMPS)/place.done: $(CORE_STAMPS)/place.sha
	$(CORE_ORFS) do-place
	touch $@

$(CORE_STAMPS)/cts.done: $(CORE_STAMPS)/cts.sha
	rm -f $(CORE_RESULTS)/4_*
	$(CORE_ORFS) do-cts
	touch $@

$(CORE_STAMPS)/grt.done: $(CORE_STAMPS)/grt.sha
	rm -f $(CORE_RESULTS)/5_*
	$(CORE_ORFS) do-grt
	touch $@

$(CORE_STAMPS)/route.done: $(CORE_STAMPS)/route.sha
	$(CORE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(CORE_STAMPS)/eco.done: $(CORE_STAMPS)/eco.sha
	$(CORE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(CORE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	for round in 1 2 3; do \
	  $(CORE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$round run || exit 1; \
	  grep -q FLW-0950 $(CORE_LOGS)/5_4_eco_route_$$round.log && break; \
	  $(CORE_ORFS) ECO_SOURCE=5_route RUN_SCRIPT=$(CURDIR)/scripts/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_extract_$$round run || exit 1; \
	  $(CORE_ORFS) ECO_SOURCE=5_route RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round run || exit 1; \
	done
	touch $@

$(CORE_STAMPS)/final.done: $(CORE_STAMPS)/final.sha
	rm -f $(CORE_RESULTS)/6_*
	$(CORE_ORFS) do-finish do-gds
	test -s $(CORE_RESULTS)/6_final.odb && test -s $(CORE_RESULTS)/6_final.gds
	touch $@

$(CORE_STAMPS)/views.done: $(CORE_STAMPS)/views.sha
	mkdir -p $(CORE_VIEWS)
	rm -f $(CORE_VIEWS)/*
	for corner in slow typical fast; do \
	  $(CORE_ORFS) CORNERS=$$corner VIEW_DIR=$(CURDIR)/$(CORE_VIEWS) VIEW_SOURCE=6_final \
	    RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run; \
	  test -s $(CORE_VIEWS)/nsc_core_$$corner.lib || exit 1; \
	done
	test -s $(CORE_VIEWS)/nsc_core.lef && test -s $(CORE_VIEWS)/nsc_core.v
	cp $(CORE_RESULTS)/6_final.gds $(CORE_VIEWS)/nsc_core.gds
	cp constraints/nsc_core_func.sdc constraints/nsc_core_shift.sdc $(CORE_VIEWS)/
	touch $@

# The early variant, for CI's early sign-off: the tile stays a black box and no tile view is needed,
# so the netlist is the product and no database is made. Yosys writes the black box's parameters on
# each instance, which the netlist readers refuse.
CORE_EARLY := build/nsc_core/results/asap7/nsc_core/early
core-synth-early:
	rm -f $(CORE_EARLY)/1_*
	$(CORE_ORFS) FLOW_VARIANT=early do-yosys-canonicalize do-yosys
	perl -0pi -e 's/\bnsc_tile #\(.*?\n  \) /nsc_tile /gs' $(CORE_EARLY)/1_2_yosys.v

core-report: core-place
	$(CORE_ORFS) REPORT_SOURCE=3_place RUN_SCRIPT=$(CURDIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_place run

# CI: the tile through global placement, then the early sign-off of both levels
ci-flow:
	scripts/ci_flow.sh

# The project's own checks of what sign-off does not measure
include scripts/checks.mk

.PHONY: FORCE
FORCE:
