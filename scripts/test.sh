#!/bin/bash
# Runs in parallel, each into a log of its own; the flow pins its own thread count.
cd "$(dirname "$0")/.."
LOGS=build/test
mkdir -p $LOGS
rm -f $LOGS/*.log

signoff run signoff/nsc_core.toml --only lock,design,bench,coverage,mutants --out build/test/core > $LOGS/core.log 2>&1 &
core=$!
signoff run signoff/nsc_tile.toml --only lock,design,bench,coverage,mutants --out build/test/tile > $LOGS/tile.log 2>&1 &
tile=$!
scripts/ci_flow.sh > $LOGS/flow.log 2>&1 &
flow=$!
scripts/check_reset_x.sh . build/test/reset_x > $LOGS/reset_x.log 2>&1 &
reset_x=$!

passed=0
failed=0
for job in core:$core tile:$tile flow:$flow reset_x:$reset_x; do
  name=${job%%:*}
  if wait ${job##*:}; then
    passed=$((passed + 1))
    echo "test $name: passed"
  else
    failed=$((failed + 1))
    echo "test $name: FAILED"
  fi
  tail -n 25 $LOGS/$name.log
done

# SIGNOFF OPEN or PARTIAL exit 0, so the verdict lines decide too.
for name in core tile; do
  grep -q "^SIGNOFF PARTIAL" $LOGS/$name.log || { echo "test $name: no PARTIAL verdict"; failed=$((failed + 1)); }
done

echo "$passed passed, $failed failed"
test $failed -eq 0
