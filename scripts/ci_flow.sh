#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ORFS=(make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" NUM_CORES=8
      "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")
TILE=("${ORFS[@]}" DESIGN_CONFIG="$PWD/flow/nsc_tile/config.mk")
RESULTS=build/nsc_tile/results/asap7/nsc_tile/base
LOGS=build/flow/ci
mkdir -p $LOGS
failed=0

# TILE FLOW
make tile-floorplan || exit 1
"${TILE[@]}" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp || exit 1

# CONSTRAINTS, MACROS AND SUPPLIES
for mode in func shift; do
  "${TILE[@]}" CHECK_SOURCE=3_3_place_gp CHECK_MODE=$mode RUN_SCRIPT="$PWD/scripts/ci_checks.tcl" \
    RUN_LOG_NAME_STEM=ci_checks_$mode run > $LOGS/checks_$mode.log 2>&1
  grep -q "^CHECK done" $LOGS/checks_$mode.log || { echo "ci: the $mode checks did not finish"; failed=1; }
  # A name that matches nothing reads "port 'x' not found"; Liberty's own notes between corners don't count.
  if grep -E "^CHECK FAIL|STA-[0-9]+\] [a-z ]+ '[^']*' not found|no valid objects" $LOGS/checks_$mode.log; then
    failed=1
  fi
done

# FLOORPLAN AND SCAN TARGETS
openroad -python -exit scripts/check_floorplan.py tile $RESULTS/3_3_place_gp.odb \
  --config flow/nsc_tile/config.mk 2>&1 | tee $LOGS/check_floorplan.log || failed=1

# EARLY SIGN-OFF
signoff run signoff/nsc_tile.toml --early $RESULTS/3_3_place_gp.odb || failed=1
make core-synth-early || exit 1
signoff run signoff/nsc_core.toml --early build/nsc_core/results/asap7/nsc_core/early/1_2_yosys.v || failed=1

exit $failed
