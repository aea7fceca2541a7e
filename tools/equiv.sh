#!/usr/bin/env bash
# usage: equiv.sh NAME OUT_DIR NETLIST SECONDS
# environment: DESIGN_TOP, RTL_FILES, RTL_PARAMS, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_CONSTANTS,
# EQUIV_REMOVED_PORTS
set -u
name=$1
seconds=$4

# the checker refuses a path through a link and inputs in its own folder
mkdir -p "$2/in"
out=$(realpath "$2")
cp "$3" "$out/in/net.v" || { echo "equiv $name: FAIL, no netlist $3"; exit 1; }

parameters=()
for assignment in $RTL_PARAMS; do
    parameters+=(-G "$assignment")
done
libraries=()
for lib in $EQUIV_LIBS; do
    libraries+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
if ! gatesyn ref --top "$DESIGN_TOP" "${parameters[@]}" "${libraries[@]}" "${removed[@]}" \
        --findings "$out/in/findings.txt" --threads "${CHECK_THREADS:-4}" -o "$out/in/ref.v" $RTL_FILES \
        > "$out/ref.log" 2>&1; then
    tail -20 "$out/ref.log"
    echo "equiv $name: FAIL, no reference from the RTL"
    exit 1
fi

quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
constants=()
for assignment in $EQUIV_CONSTANTS; do
    constants+=("${assignment%%=*}: ${assignment#*=}")
done
joined=$(IFS=,; echo "${constants[*]}")

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quoted $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: {${joined}}
threads: ${CHECK_THREADS:-4}
budget_wall_s: $seconds
budget_rss_gb: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
timeout $((seconds + 60)) eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -e 'Verdict' -e 'Found difference' -e 'diagnosis' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
case $status in
    0) echo "equiv $name: PASS" ;;
    124) echo "equiv $name: FAIL, no answer within $((seconds + 60)) s" ;;
    *) echo "equiv $name: FAIL, status $status (log in $out/eqcheck.log)" ;;
esac
[ "$status" -eq 0 ]
