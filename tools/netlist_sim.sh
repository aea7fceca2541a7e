#!/usr/bin/env bash
# usage: netlist_sim.sh OUT_DIR TOP SECONDS FILELIST [ARGUMENT...]
set -u
out=$1
top=$2
limit=$3
files=$4
shift 4
mkdir -p "$out"
log=$out/sim.log

# four states from X, with the kit's SRAM models in their functional form and no cell timing
timeout "$limit" poppy sim -DFUNCTIONAL -f "$files" "$@" --top "$top" -nospecify \
    --threads "${CHECK_THREADS:-4}" --seed 1 > "$log" 2>&1
status=$?

# the netlist gives thousands of warnings on names shared by a net and an instance
grep -v -e ': warning: ' -e '^poppy: warning: ' "$log"
if [ "$status" -eq 124 ]; then
    echo "$top: FAIL, no result within $limit s"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "$top: FAIL, the simulator ended with status $status (log in $log)"
    exit 1
fi
# a clean end alone is not enough: the bench must also give its verdict
if ! grep -q ': PASS' "$log" || grep -q ': FAIL' "$log"; then
    echo "$top: FAIL, the bench gave no verdict (log in $log)"
    exit 1
fi
