#!/bin/bash
# ============================================================================
# flat_timing.sh : inputs and sessions of the flat timing check
# ============================================================================
# Settings come from checks.mk through the environment.
# With the argument clock it gives the clock skew targets instead, as
# check-targets lines, from one session at the slow corner.
set -uo pipefail

mode=${1:-timing}
if [ "$mode" = clock ]; then
    check=check-targets
    dir=$CHECKS_DIR/flat_clock
else
    check=check-flat-timing
    dir=$CHECKS_DIR/flat
fi

fail() {
    echo "FAIL  $check  $*"
    exit 1
}

rm -rf "$dir"
mkdir -p "$dir"
notes=()

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# A level's hand-off views give its netlist and extracted parasitics, as
# chip integration takes them. Without them, a level that sign-off has run
# gives sign-off's export, and otherwise its latest database stands in, with
# parasitics estimated from the placement.
level_inputs() {
    local name=$1 db=$2
    local views=$VIEWS_DIR/$name
    if [ -s "$views/$name.v" ] && [ -s "$views/${name}_slow.spef" ] && [ -s "$views/${name}_fast.spef" ]; then
        echo "$views/$name.v $views/${name}_slow.spef $views/${name}_fast.spef views"
        return
    fi
    local exported=$SIGNOFF_DIR/$name/layout/final.v
    local spef=$SIGNOFF_DIR/$name/parasitics
    if [ -s "$exported" ] && [ -s "$spef/SS.spef" ] && [ -s "$spef/FF.spef" ]; then
        echo "$exported $spef/SS.spef $spef/FF.spef extracted"
        return
    fi
    [ -n "$db" ] && [ -s "$db" ] && [ "$mode" != clock ] || return 1
    INPUT_DB=$db OUTPUT_SPEF=$dir/${name}_estimate.spef OUTPUT_NETLIST=$dir/$name.v LIBS="$LIBS_ESTIMATE" \
        $PNR_RUN -log "$dir/${name}_estimate.log" scripts/estimate_spef.tcl < /dev/null > /dev/null || return 1
    echo "$dir/$name.v $dir/${name}_estimate.spef $dir/${name}_estimate.spef estimated"
}

if [ "$mode" = clock ]; then
    missing="no hand-off views and no sign-off export with extracted parasitics"
else
    missing="no sign-off export and no database"
fi
bank=$(level_inputs "$BANK" "$BANK_DB") || fail "$BANK: $missing ('$VIEWS_DIR/$BANK', '$BANK_DB')"
top=$(level_inputs "$TOP" "$TOP_DB") || fail "$TOP: $missing ('$VIEWS_DIR/$TOP', '$TOP_DB')"
read -r bank_netlist bank_ss bank_ff bank_kind <<< "$bank"
read -r top_netlist top_ss top_ff top_kind <<< "$top"

# Until the top has its clock tree its clocks stay ideal, since its clock
# net is one unbuffered net to every register.
propagated=1
if [ "$top_kind" = estimated ] && ! [[ "$(basename "$TOP_DB")" =~ cts|route|final ]]; then
    propagated=0
    notes+=("ideal clocks: $TOP has no clock tree yet")
fi
notes+=("netlists and parasitics from: $BANK $bank_kind, $TOP $top_kind")
[ "$bank_kind" = estimated ] && notes+=("$BANK parasitics estimated from $BANK_DB")
[ "$top_kind" = estimated ] && notes+=("$TOP parasitics estimated from $TOP_DB")

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One mode and corner a session: setup and hold at the slow corner, hold at
# the fast.
declare -A sdc=([func]=$SDC [shift]=$SDC_SHIFT)
session() {
    local mode=$1 corner=$2 checks=$3 libs=$4 bank_spef=$5 top_spef=$6
    MODE=$mode CORNER=$corner CHECKS="$checks" LIBS="$libs" TOP=$TOP BANK=$BANK BANK_COUNT=8 MACRO=$MACRO \
    BANK_NETLIST=$bank_netlist BANK_SPEF=$bank_spef TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
    SDC=${sdc[$mode]} PROPAGATED=$propagated REPORT_DIR=$dir \
        $PNR_RUN -log "$dir/flat_${mode}_$corner.log" scripts/flat_timing.tcl < /dev/null > /dev/null
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
# Clock arrivals are judged on routed layouts only, since estimated wires
# or an ideal clock would give a skew that no layout has.
if [ "$mode" = clock ]; then
    own_limit=${SKEW_OWN_LIMIT:-60}
    tree_limit=${SKEW_TREE_LIMIT:-139.3}
    session func SS "clock" "$LIBS_SS" "$bank_ss" "$top_ss"
    session_status=$?
    declare -A span count mean
    for group in own bank tree spare lockup; do
        line=$(grep -h "^flat: SS clock $group " "$dir/flat_func_SS.log")
        read -r _ _ _ _ _ count[$group] _ _ _ _ _ span[$group] _ mean[$group] _ <<< "$line"
        [ -n "${count[$group]}" ] || count[$group]=none
    done
    if [ $session_status -ne 0 ] || [ "${count[own]}" = none ] || [ "${count[tree]:-0}" = 0 ] \
       || [ -z "${span[own]}" ] || [ -z "${span[tree]}" ]; then
        grep -h -m3 -E '^Error|\[ERROR' "$dir/flat_func_SS.log"
        fail "clock_skew: no clock arrivals (see $dir/flat_func_SS.log)"
    fi
    grep -h "^flat: SS clock \(own\|tree\|bank\) " "$dir/flat_func_SS.log" | sed 's/^flat: /      check-targets  clock_skew   /'
    status=0
    judge_span() {
        local item=$1 span=$2 limit=$3 text=$4
        if awk "BEGIN { exit !($span <= $limit) }"; then
            echo "PASS  check-targets  $item $text, limit $limit ps"
        else
            echo "FAIL  check-targets  $item $text, limit $limit ps"
            status=1
        fi
    }
    judge_span "clock_skew  " "${span[own]}" "$own_limit" \
        "clk at SS: $TOP's own ${count[own]} registers span ${span[own]} ps, insertion ${mean[own]} ps"
    judge_span "clock_span  " "${span[tree]}" "$tree_limit" \
        "clk at SS: whole tree, ${count[tree]} registers of $TOP and 8 x $BANK flat, spans ${span[tree]} ps"
    for group in spare lockup; do
        if [ "${count[$group]}" = 0 ] || [ "${count[$group]}" = none ]; then
            echo "      check-targets  clock_skew   clk at SS: no $group cells on clk"
        else
            echo "      check-targets  clock_skew   clk at SS: ${count[$group]} $group cells span ${span[$group]} ps, mean ${mean[$group]} ps, not counted"
        fi
    done
    echo "      check-targets  clock_skew   netlists and parasitics from: $BANK $bank_kind, $TOP $top_kind; arrivals in $dir/clock_func_SS.txt"
    exit $status
fi

# Both modes, the functional one first, each with its corners side by side.
status=0
for mode in func shift; do
    session $mode SS "setup hold" "$LIBS_SS" "$bank_ss" "$top_ss" &
    slow=$!
    session $mode FF "hold" "$LIBS_FF" "$bank_ff" "$top_ff" &
    fast=$!
    wait $slow || status=1
    wait $fast || status=1
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# More than 1% of the instances driving a loaded net without parasitics means that a
# file does not belong to its netlist.
for mode in func shift; do
    for expected in "SS setup" "SS hold" "FF hold"; do
        log=$dir/flat_${mode}_${expected%% *}.log
        line=$(grep -h "^flat: $expected " "$log")
        if [ -z "$line" ]; then
            echo "FAIL  check-flat-timing  $mode $expected: no result (see $log)"
            grep -h -m3 -E '^Error|\[ERROR' "$log"
            status=1
            continue
        fi
        read -r _ corner check _ wns _ tns _ unannotated _ partial _ instances _ crossing <<< "$line"
        verdict=PASS
        why=""
        if awk "BEGIN { exit !($wns < 0) }"; then
            verdict=FAIL
        fi
        if [ $((100 * unannotated)) -gt "$instances" ]; then
            verdict=FAIL
            why=", parasitics do not match the netlists"
        fi
        echo "$verdict  check-flat-timing  $mode $corner $check: WNS $wns ps, TNS $tns ps, $unannotated loaded drivers without parasitics$why; worst bank crossing $crossing"
        [ $verdict = PASS ] || status=1
    done
done

# Port budget references
while read -r _ corner _ clock _ pin _ arrival _ mean _ count; do
    notes+=("$clock at $corner: port budgets from $pin ($arrival ps), nearest the mean $mean ps of $count registers of $TOP outside the banks")
done < <(grep -h "^flat: [A-Z]* reference " "$dir/flat_func_SS.log" "$dir/flat_func_FF.log")
for note in "${notes[@]}"; do
    echo "      check-flat-timing  note: $note"
done
echo "      check-flat-timing  paths in $dir/paths_{func,shift}_{SS,FF}.txt"
exit $status
