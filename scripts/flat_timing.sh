#!/bin/bash
# Flat timing of nsc_core with each tile as gates: scripts/flat_timing.sh CORE_SIGNOFF_DIR TILE_SIGNOFF_DIR OUT_DIR
# Each signoff folder holds layout/final.v and parasitics/CORNER.spef, and the core's also the
# mended libraries and timing/MODE/CORNER/sta.tsv of sign-off's own run.
CORE=$1
TILE=$2
OUT=$3
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-3}
SESSION_SECONDS=${SESSION_SECONDS:-1800}

if [ $# -ne 3 ]; then
  echo "FLAT_TIMING FAIL usage: flat_timing.sh CORE_DIR TILE_DIR OUT_DIR"
  exit 1
fi
for file in $CORE/layout/final.v $TILE/layout/final.v $CORE/parasitics/{SS,FF}.spef $TILE/parasitics/{SS,FF}.spef \
            $CORE/timing/{func,shift}/{SS,FF}/sta.tsv; do
  if [ ! -s $file ]; then
    echo "FLAT_TIMING FAIL $file is missing"
    exit 1
  fi
done
mkdir -p $OUT
rm -f $OUT/*.log $OUT/*.rpt

# SESSIONS
# One corner and one mode in each session, up to THREADS at a time.
session() {
  local mode=$1 corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/nsc_core_$mode.sdc \
    FLAT_CORE_NETLIST=$CORE/layout/final.v FLAT_TILE_NETLIST=$TILE/layout/final.v \
    FLAT_CORE_SPEF=$CORE/parasitics/$corner.spef FLAT_TILE_SPEF=$TILE/parasitics/$corner.spef \
    FLAT_SIGNOFF_FACTS=$CORE/timing/$mode/$corner/sta.tsv FLAT_REPORT=$OUT/${mode}_$corner.rpt \
    timeout $SESSION_SECONDS sta -no_init -threads 1 -exit scripts/flat_timing.tcl > $OUT/${mode}_$corner.log 2>&1
}

for mode in func shift; do
  for corner in SS FF; do
    while [ $(jobs -r | wc -l) -ge $THREADS ]; do
      wait -n
    done
    session $mode $corner &
  done
done
wait

# VERDICT
failed=0
worst_setup=""
worst_hold=""
printf "%-6s %-3s %-6s %10s %14s %12s %12s\n" mode corner check "WNS (ps)" "TNS (ps)" "into tiles" "out of tiles"
for mode in func shift; do
  for corner in SS FF; do
    log=$OUT/${mode}_$corner.log
    grep "^FLAT SDC" $log | sed "s/^/$mode $corner: /"
    if grep -q "^FLAT SDC" $log; then
      echo "failed: the $mode SDC does not apply in full to the flat design"
      failed=1
    fi
    if ! grep -q "^FLAT $mode $corner done" $log; then
      echo "failed: the $mode $corner session did not finish: $(grep -m1 -E 'FLAT ERROR|Error' $log)"
      failed=1
      continue
    fi
    unannotated=$(awk '$4 == "unannotated_drivers" {print $5 + 0}' $log)
    if [ "$unannotated" != 0 ]; then
      echo "failed: $mode $corner has $unannotated loaded drivers with no parasitics"
      failed=1
    fi
    if ! grep -q "^FLAT $mode $corner references " $log || grep -q "^FLAT $mode $corner reference_mismatch " $log; then
      echo "failed: the $mode $corner port budgets do not count from sign-off's registers: $(grep -m1 "^FLAT $mode $corner reference_mismatch " $log | cut -d' ' -f5-)"
      failed=1
    fi
    checks="hold"
    [ $corner = SS ] && checks="setup hold"
    for check in $checks; do
      line=$(grep "^FLAT $mode $corner $check " $log)
      if [ -z "$line" ]; then
        echo "failed: no $check figures for $mode $corner"
        failed=1
        continue
      fi
      set -- $line
      printf "%-6s %-3s %-6s %10s %14s %12s %12s\n" $mode $corner $check $6 $8 ${10} ${12}
      if awk -v slack=$6 'BEGIN { exit !(slack < 0) }'; then
        failed=1
      fi
      if [ $check = setup ]; then
        worst_setup=$(printf "%s\n%s\n" "$worst_setup" "$6 ps ($mode)" | awk 'NF' | sort -g | head -1)
      else
        worst_hold=$(printf "%s\n%s\n" "$worst_hold" "$6 ps ($mode, $corner)" | awk 'NF' | sort -g | head -1)
      fi
    done
    slew=$(awk '$4 == "slew_violations" {print $5}' $log)
    echo "$mode $corner: ${slew:-no count of} pins over the slew limit, worst $(awk '$4 == "slew_violations" {print $7, $8, $9}' $log)"
    if [ "$slew" != 0 ]; then
      echo "failed: $mode $corner has ${slew:-an unread count of} pins over the slew limit"
      failed=1
    fi
    grep "^FLAT $mode $corner unconstrained_class " $log | cut -d' ' -f5- | sed "s/^/$mode $corner unconstrained: /"
    unconstrained=$(awk '$4 == "unconstrained_endpoints" {print $5}' $log)
    echo "$mode $corner: ${unconstrained:-no count of} unconstrained endpoints"
    if [ "$unconstrained" != 0 ]; then
      echo "failed: $mode $corner has ${unconstrained:-an unread count of} unconstrained endpoints"
      failed=1
    fi
  done
done

verdict=PASS
[ $failed = 1 ] && verdict=FAIL
echo "FLAT_TIMING $verdict setup WNS ${worst_setup:-none} at SS, hold WNS ${worst_hold:-none} (limit 0 ps)"
[ $failed = 0 ]
