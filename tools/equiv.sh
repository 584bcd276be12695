#!/bin/bash
# ============================================================================
# equiv.sh : layout netlist against the RTL in the equivalence checker
# ============================================================================
# Settings come from checks.mk through the environment.
set -uo pipefail

fail() {
    echo "FAIL  check-equiv  $*"
    exit 1
}

for name in SYNTH EQUIV EQUIV_TOP EQUIV_DIR EQUIV_RTL EQUIV_LIBS EQUIV_CLOCKS EQUIV_SCAN_EN EQUIV_SCAN_OUT EQUIV_WALL_S; do
    [ -n "${!name:-}" ] || fail "setting $name is empty"
done
repo=$(pwd)

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$EQUIV_DIR" || fail "cannot make $EQUIV_DIR"
run=$(realpath "$EQUIV_DIR")
rm -rf "$run/in" "$run/report.json" "$run/equiv.log"
mkdir -p "$run/in/synth"

# ----------------------------------------------------------------------------
# Netlist under test
# ----------------------------------------------------------------------------
if [ -n "${EQUIV_DB:-}" ]; then
    [ -s "$EQUIV_DB" ] || fail "no database $EQUIV_DB"
    INPUT_DB=$EQUIV_DB OUTPUT_NETLIST="$run/in/layout_full.v" \
        $PNR_RUN -log "$run/write_netlist.log" scripts/write_netlist.tcl < /dev/null > /dev/null \
        || fail "netlist not written from $EQUIV_DB (see $run/write_netlist.log)"
else
    [ -s "${EQUIV_NETLIST:-}" ] || fail "no netlist '${EQUIV_NETLIST:-}'"
    cp "$EQUIV_NETLIST" "$run/in/layout_full.v"
fi

# The scan outputs leave the copy of the netlist, as they leave the reference:
# the port goes from the module header and its bus becomes an inner wire.
awk -v port="$EQUIV_SCAN_OUT" '
    !header_done && $1 == port "," { next }
    !header_done && $1 == port ");" { sub(/,[ \t]*$/, ");", previous); print previous; previous = ""; header_done = 1; next }
    !header_done && /\);[ \t]*$/ { header_done = 1 }
    $1 == "output" && ($2 == port ";" || $3 == port ";") { sub(/output/, "wire") }
    { if (NR > 1) print previous; previous = $0 }
    END { print previous }
' "$run/in/layout_full.v" > "$run/in/layout.v"
grep -qE "^ *wire .*\b$EQUIV_SCAN_OUT;" "$run/in/layout.v" || fail "$EQUIV_SCAN_OUT not found in the netlist"
rm -f "$run/in/layout_full.v"

# ----------------------------------------------------------------------------
# Synthesis stages and reference
# ----------------------------------------------------------------------------
# With EQUIV_REF_NETLIST the reference is that netlist, the synthesized one,
# in place of the RTL. Its registers keep their names through the layout, so
# the proof needs no stages from a new synthesis.
ref_sources=$EQUIV_RTL
reference=RTL
if [ -n "${EQUIV_REF_NETLIST:-}" ]; then
    [ -s "$EQUIV_REF_NETLIST" ] || fail "no reference netlist '$EQUIV_REF_NETLIST'"
    ref_sources=$EQUIV_REF_NETLIST
    reference="synthesized netlist"
else
    SYNTH_OUT_DIR="$run/in/synth" SYNTH_STAGES="$run/in/stages" \
        $SYNTH tools/equiv_synth.tcl > "$run/synth.log" 2>&1 \
        || fail "synthesis with stages failed (see $run/synth.log)"
fi

# The job runs in its own folder, so every library is named by its real path.
ref_libs=()
job_libs=()
for lib in $EQUIV_LIBS; do
    [ -s "$lib" ] || fail "no library '$lib'"
    ref_libs+=(--lib "$lib")
    job_libs+=("$(realpath "$lib")")
done
$SYNTH ref --top "$EQUIV_TOP" "${ref_libs[@]}" --remove-port "$EQUIV_SCAN_OUT" \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" $ref_sources > "$run/ref.log" 2>&1 \
    || fail "reference not written (see $run/ref.log)"

# An x or undriven finding would need golden_x: dont_care, which says less.
if grep -qE '^(x|undriven|full_case|parallel_case|z) ' "$run/in/ref.findings"; then
    fail "the reference has x or undriven findings (see $run/in/ref.findings)"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Two clocks need control_rule off, so glitches and crossings go unchecked
# here. Scan enable is held low, as in function mode.
quoted() {
    local list=""
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    echo "[$list]"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/layout.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted "${job_libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $EQUIV_CLOCKS)"
    echo "control_rule: off"
    echo "constants: {$EQUIV_SCAN_EN: 0}"
    [ -n "${EQUIV_REF_NETLIST:-}" ] || echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$run/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget.
start=$(date +%s)
(cd "$run" && $EQUIV --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -m1 'Verdict:' "$run/run.log" | sed 's/.*Verdict: //' | cut -c1-120)
if [ $status -eq 0 ]; then
    echo "PASS  check-equiv  $EQUIV_TOP layout netlist equals the $reference, exit 0 in ${seconds} s: $summary"
    exit 0
fi
tail -15 "$run/run.log"
fail "$EQUIV_TOP exit $status after ${seconds} s: $summary (see $run/run.log)"
