#!/usr/bin/env bash
# runs every own check in turn and keeps going after a failure
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# the flow's floorplan check measures utilization over the core less the keep-out; only that
# line of its report counts here
utilization() {
    [ -f "$CHECK_DEF" ] || { echo "utilization: FAIL, no layout $CHECK_DEF"; return 1; }
    echo "utilization: layout $CHECK_DEF"
    local report
    report=$(openroad -python -exit -no_splash scripts/check_floorplan.py "$CHECK_DEF" $TECH_LEF $SC_LEF $SRAM_LEFS 2>&1)
    echo "$report" | grep -e '^utilization' -e 'utilization' -e 'could not run'
    if echo "$report" | grep -q '^pass utilization'; then
        echo "utilization: PASS"
        return 0
    fi
    echo "utilization: FAIL"
    return 1
}

# no clock-path slew limit is set in the constraints, so none is measured here
clock_slew() {
    if grep -n -e 'set_max_transition.*-clock_path' constraints/*; then
        echo "clock-slew: FAIL, the constraints limit clock-path slew and no own check measures it"
        return 1
    fi
    echo "clock-slew: no clock-path slew limit in the constraints"
}

step scan-sim make --no-print-directory scan-sim
step xprop-sim make --no-print-directory xprop-sim
step equiv make --no-print-directory equiv
step equiv-crc make --no-print-directory equiv-crc
step insertion make --no-print-directory insertion
step utilization utilization
step tm2-spacing make --no-print-directory tm2-spacing
step clock-slew clock_slew
step current-density make --no-print-directory current-density
step reset-wires make --no-print-directory reset-wires
step spare-cells make --no-print-directory spare-cells

echo
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "own-checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
