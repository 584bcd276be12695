#!/bin/bash
# ============================================================================
# mutant_equiv.sh : mutated RTL against the frozen RTL from reset
# ============================================================================
# Settings come from tests/mutants/mutants.mk through the environment.
set -uo pipefail

fail() {
    echo "FAIL  $MUTANT_CHECK  $*"
    exit 1
}

for name in SYNTH EQUIV MUTANT_CHECK MUTANT_TOP MUTANT_DIR MUTANT_GOLDEN MUTANT_CANDIDATE MUTANT_LIBS \
            MUTANT_RESET_CYCLES MUTANT_EXPECT MUTANT_WALL_S; do
    [ -n "${!name:-}" ] || { echo "FAIL  ${MUTANT_CHECK:-check-mutant}  setting $name is empty"; exit 1; }
done
case "$MUTANT_EXPECT" in
    equivalent|different) ;;
    *) fail "MUTANT_EXPECT is '$MUTANT_EXPECT', not equivalent or different" ;;
esac

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$MUTANT_DIR" || fail "cannot make $MUTANT_DIR"
run=$(realpath "$MUTANT_DIR")
rm -rf "$run/in" "$run/report.json" "$run/equiv.log" "$run/difference.vcd"
mkdir -p "$run/in"

lib_args=()
quoted=""
for lib in $MUTANT_LIBS; do
    lib_args+=(--lib "$lib")
    quoted="$quoted${quoted:+, }'$lib'"
done
param_args=()
for param in ${MUTANT_PARAMS:-}; do
    param_args+=(-G "$param")
done

# ----------------------------------------------------------------------------
# Reference and mutant netlist
# ----------------------------------------------------------------------------
# The frozen RTL is the reference. The mutated RTL is synthesized with its
# stages, which the synthesis proves step by step and the checker takes as
# hints.
$SYNTH ref --top "$MUTANT_TOP" "${param_args[@]}" "${lib_args[@]}" --findings "$run/in/golden.findings" \
    -o "$run/in/golden.v" $MUTANT_GOLDEN > "$run/ref.log" 2>&1 \
    || fail "reference not written (see $run/ref.log)"
if grep -qE '^(undriven|z|latch|async) ' "$run/in/golden.findings"; then
    fail "the reference has undriven, z, latch or asynchronous findings (see $run/in/golden.findings)"
fi

$SYNTH --top "$MUTANT_TOP" "${param_args[@]}" "${lib_args[@]}" --threads "${THREADS:-4}" --same-polarity \
    --stages "$run/in/stages" -o "$run/in/mutant.v" $MUTANT_CANDIDATE > "$run/synth.log" 2>&1 \
    || fail "mutated RTL not synthesized (see $run/synth.log)"
grep -q 'PROOF-001.*proved' "$run/synth.log" || fail "synthesis of the mutated RTL did not prove its own steps (see $run/synth.log)"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Both designs start from init held for the reset ticks, after which every
# input is free. The x of the reference is free, so it cannot hide a
# difference.
{
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$MUTANT_TOP'"
    echo "verilog_design2_top: '$MUTANT_TOP'"
    echo "liberty_files: [$quoted]"
    echo "mode: reset"
    echo "reset: {init: 1}"
    echo "reset_cycles: $MUTANT_RESET_CYCLES"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['proof_clk']"
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: $MUTANT_WALL_S"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
    echo "trace_vcd: difference.vcd"
} > "$run/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Exit 0 is a proof, 1 a difference with its trace, and anything else no
# answer, which passes neither way.
start=$(date +%s)
(cd "$run" && $EQUIV --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 'Verdict:' "$run/run.log" | sed 's/.*Verdict: //' | cut -c1-160)
where=$(grep -m1 'Found difference for PO' "$run/run.log" | sed 's/.*Found difference for PO: //')
where=${where%% (*}

if [ "$MUTANT_EXPECT" = equivalent ] && [ $status -eq 0 ]; then
    echo "PASS  $MUTANT_CHECK  equivalent from reset, exit 0 in ${seconds} s: $verdict"
    exit 0
fi
if [ "$MUTANT_EXPECT" = different ] && [ $status -eq 1 ]; then
    echo "PASS  $MUTANT_CHECK  expected difference at $where, exit 1 in ${seconds} s (trace $run/difference.vcd)"
    exit 0
fi
tail -8 "$run/run.log"
fail "expected $MUTANT_EXPECT, exit $status after ${seconds} s: $verdict (see $run/run.log)"
