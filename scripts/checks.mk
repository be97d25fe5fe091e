# PROJECT CHECKS
# What sign-off does not measure, on the final databases and on sign-off's own netlists and
# parasitics from a whole run of each level. Each check prints one verdict line and exits
# non-zero when it fails or can't run. Run them one at a time, since each takes up to 3 threads.
.PHONY: check-own check-flat-timing check-power-ratio check-slvt check-macro-enable check-clock-levels

CHECKS_OUT := build/checks
TILE_SIGNOFF := build/signoff/nsc_tile
CORE_SIGNOFF := build/signoff/nsc_core

check-own:
	$(MAKE) --no-print-directory -j1 -k check-slvt check-macro-enable check-flat-timing check-clock-levels check-power-ratio

# Setup at SS, hold at SS and FF, both modes, with every tile as gates and its own parasitics
check-flat-timing:
	scripts/flat_timing.sh $(CORE_SIGNOFF) $(TILE_SIGNOFF) $(CHECKS_OUT)/flat_timing

# Idle and 10% load against full load, standard cells only, at the typical corner
check-power-ratio:
	python3 scripts/check_power_ratio.py --core $(CORE_SIGNOFF) --tile $(TILE_SIGNOFF) --out $(CHECKS_OUT)/power

check-slvt:
	openroad -python -exit scripts/check_slvt.py $(TILE_RESULTS)/6_final.odb $(CORE_RESULTS)/6_final.odb

# Every bench run on the RTL with the enable monitor bound in, then the final netlist's enable pins
check-macro-enable:
	python3 scripts/check_macro_enable.py --netlist $(CORE_RESULTS)/6_final.v --out $(CHECKS_OUT)/macro_enable

# Insertion at each level, arrival spread over all registers at SS and FF, and tile utilization
check-clock-levels:
	NSC_CORE_SIGNOFF=$(CORE_SIGNOFF) NSC_TILE_SIGNOFF=$(TILE_SIGNOFF) NSC_TILE_ODB=$(TILE_RESULTS)/6_final.odb \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -threads 1 -exit scripts/check_clock_levels.tcl
