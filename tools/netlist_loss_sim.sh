#!/usr/bin/env bash
# usage: netlist_loss_sim.sh OUT_DIR TOP SECONDS FILELIST [ARGUMENT...]
set -u
out=$1
top=$2
limit=$3
files=$4
shift 4
mkdir -p "$out"
log=$out/sim.log

# four states from X with the cells' paths and checks, which the bench annotates from SDF. Both
# values of each triple are equal, so max takes either. A failed check is reported and leaves the
# flip-flop alone, because every synchronizer's first stage misses its window by design.
timeout "$limit" poppy sim -DFUNCTIONAL -f "$files" "$@" --top "$top" -sdf_mtm max +no_notifier \
    --threads "${CHECK_THREADS:-4}" --seed 1 > "$log" 2>&1
status=$?

grep -v -e ': warning: ' -e '^poppy: warning: ' "$log"
if [ "$status" -eq 124 ]; then
    echo "$top: FAIL, no result within $limit s"
    exit 1
fi

# timing checks after the resets are released, apart from the synchronizers' first stages
released=$(sed -n 's/^ *\([0-9.]*\) ns: resets released.*/\1/p' "$log" | head -1)
if [ -z "$released" ]; then
    echo "$top: FAIL, the bench gave no reset release time (log in $log)"
    exit 1
fi
grep ': warning: timing check ' "$log" | awk -v released="$released" '
    {
        scope = $0
        sub(/.* failed in /, "", scope)
        sub(/ at tick .*/, "", scope)
        tick = $0
        sub(/.* at tick /, "", tick)
        sub(/ .*/, "", tick)
        if (tick / 1000.0 < released) {
            during++
        } else if (scope ~ /\.(sync_q1|rst_q1)(\[[0-9]+\])?\$/) {
            first++
        } else {
            other++
            if (other <= 10) {
                print "timing check failed after reset: " scope " at " tick / 1000.0 " ns"
            }
        }
    }
    END {
        printf "timing checks: %d failed during reset, %d at synchronizer first stages, %d elsewhere\n",
            during, first, other
        exit other > 0
    }' > "$out/timing.txt"
timing=$?
cat "$out/timing.txt"

if [ "$status" -ne 0 ]; then
    echo "$top: FAIL, the simulator ended with status $status (log in $log)"
    exit 1
fi
if [ "$timing" -ne 0 ]; then
    echo "$top: FAIL, timing checks failed after reset outside the synchronizers"
    exit 1
fi
if ! grep -q ': PASS' "$log" || grep -q ': FAIL' "$log"; then
    echo "$top: FAIL, the bench gave no verdict (log in $log)"
    exit 1
fi
