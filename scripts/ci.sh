#!/usr/bin/env bash
# runs each landing check in turn and keeps going after a failure
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

step bench-coverage-mutants make bench
step flow make place
step route make final
step flow-gate scripts/flow_gate.sh
step early make early
step floorplan make check-floorplan
step scan make scan-sim
step xprop make xprop-sim
step equiv make equiv

echo
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
