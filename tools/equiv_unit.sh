#!/usr/bin/env bash
# usage: equiv_unit.sh NAME OUT_DIR NETLIST SECONDS
# environment: UNIT_TOP, UNIT_RTL_FILES, UNIT_REGISTERS, EQUIV_LIBS
# exit: 0 proved, 1 a difference found, 2 no answer or no run
set -u
name=$1
seconds=$4

# the checker refuses a path through a link and inputs in its own folder
mkdir -p "$2/in"
out=$(realpath "$2")
rm -f "$out/differences.txt" "$out/report.json" "$out/eqcheck.log"
cp "$3" "$out/in/net.v" || { echo "equiv $name: FAIL, no netlist $3"; exit 2; }

libraries=()
for lib in $EQUIV_LIBS; do
    libraries+=(--lib "$lib")
done
if ! gatesyn ref --top "$UNIT_TOP" "${libraries[@]}" --findings "$out/in/findings.txt" \
        --threads "${CHECK_THREADS:-4}" -o "$out/in/ref.v" $UNIT_RTL_FILES > "$out/ref.log" 2>&1; then
    tail -20 "$out/ref.log"
    echo "equiv $name: FAIL, no reference from the RTL"
    exit 2
fi

quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

# registers paired by name, so every next state is a compare point of its own
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$UNIT_TOP'
verilog_design2_top: '$UNIT_TOP'
liberty_files: $(quoted $EQUIV_LIBS)
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk']
threads: ${CHECK_THREADS:-4}
budget_wall_s: $seconds
budget_rss_gb: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
start=$(date +%s%N)
timeout $((seconds + 60)) eqcheck --config job.yaml > run.log 2>&1
status=$?
elapsed=$((($(date +%s%N) - start) / 1000000))
grep -e 'Verdict' -e 'Found difference' -e 'diagnosis: points' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'

# paired registers and differing points from the report
summary=$(python3 - <<'PY'
import json, re, sys
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print("none")
    sys.exit()
registers = report.get("registers", {})
points = [item.get("candidate", "") for item in report.get("comparison", {}).get("differences", [])]
points += [item.get("candidate", "") for item in (report.get("diagnosis") or {}).get("failing", [])]
with open("differences.txt", "w") as out:
    for point in dict.fromkeys(re.sub(r"(\$.*)?(:\w+)?$", "", point) for point in points if point):
        out.write(point + "\n")
unpaired = sum(registers.get("unpaired", [1]))
points = report.get("designs", [{}, {}])[-1].get("compare_points", {}).get("common", 0)
print(registers.get("paired", 0), unpaired, points, report.get("resources", {}).get("wall_s", 0))
PY
)
read -r paired unpaired points wall <<< "$summary"
printf 'equiv %s: checker %.1f s, wall %d.%d s\n' "$name" "${wall:-0}" $((elapsed / 1000)) $((elapsed % 1000 / 100))

case $status in
    0)
        if [ "$paired" != "${UNIT_REGISTERS:-$paired}" ] || [ "$unpaired" != 0 ]; then
            echo "equiv $name: FAIL, $paired registers paired and $unpaired unpaired, expected ${UNIT_REGISTERS:-}"
            exit 2
        fi
        echo "equiv $name: PASS, $paired registers paired, $points compare points"
        exit 0
        ;;
    1)
        echo "equiv $name: FAIL, the netlist differs at $(paste -sd' ' differences.txt 2>/dev/null)"
        exit 1
        ;;
    124)
        echo "equiv $name: FAIL, no answer within $((seconds + 60)) s"
        ;;
    *)
        echo "equiv $name: FAIL, status $status (log in $out/eqcheck.log)"
        ;;
esac
exit 2
