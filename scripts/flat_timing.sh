#!/bin/bash
# ============================================================================
# flat_timing.sh : inputs and sessions of the flat timing check
# ============================================================================
# Settings come from checks.mk through the environment.
set -uo pipefail

fail() {
    echo "FAIL  check-flat-timing  $*"
    exit 1
}

dir=$CHECKS_DIR/flat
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
    [ -n "$db" ] && [ -s "$db" ] || return 1
    INPUT_DB=$db OUTPUT_SPEF=$dir/${name}_estimate.spef OUTPUT_NETLIST=$dir/$name.v LIBS="$LIBS_ESTIMATE" \
        $PNR_RUN -log "$dir/${name}_estimate.log" scripts/estimate_spef.tcl < /dev/null > /dev/null || return 1
    echo "$dir/$name.v $dir/${name}_estimate.spef $dir/${name}_estimate.spef estimated"
}

bank=$(level_inputs "$BANK" "$BANK_DB") || fail "$BANK: no sign-off export and no database '$BANK_DB'"
top=$(level_inputs "$TOP" "$TOP_DB") || fail "$TOP: no sign-off export and no database '$TOP_DB'"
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
# One corner a session: setup and hold at the slow corner, hold at the fast.
session() {
    local corner=$1 checks=$2 libs=$3 bank_spef=$4 top_spef=$5
    CORNER=$corner CHECKS="$checks" LIBS="$libs" TOP=$TOP BANK=$BANK BANK_COUNT=8 MACRO=$MACRO \
    BANK_NETLIST=$bank_netlist BANK_SPEF=$bank_spef TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
    SDC=$SDC PROPAGATED=$propagated REPORT_DIR=$dir \
        $PNR_RUN -log "$dir/flat_$corner.log" scripts/flat_timing.tcl < /dev/null > /dev/null
}
session SS "setup hold" "$LIBS_SS" "$bank_ss" "$top_ss" &
slow=$!
session FF "hold" "$LIBS_FF" "$bank_ff" "$top_ff" &
fast=$!
wait $slow
slow_status=$?
wait $fast
fast_status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# More than 1% of the instances driving a net without parasitics means that a
# file does not belong to its netlist.
status=0
for expected in "SS setup" "SS hold" "FF hold"; do
    line=$(grep -h "^flat: $expected " "$dir"/flat_*.log)
    if [ -z "$line" ]; then
        echo "FAIL  check-flat-timing  $expected: no result (see $dir/flat_${expected%% *}.log)"
        grep -h -m3 -E '^Error|\[ERROR' "$dir/flat_${expected%% *}.log"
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
    echo "$verdict  check-flat-timing  $corner $check: WNS $wns ps, TNS $tns ps, $unannotated drivers without parasitics$why; worst bank crossing $crossing"
    [ $verdict = PASS ] || status=1
done
[ $slow_status -eq 0 ] && [ $fast_status -eq 0 ] || status=1
for note in "${notes[@]}"; do
    echo "      check-flat-timing  note: $note"
done
echo "      check-flat-timing  paths in $dir/paths_SS.txt and $dir/paths_FF.txt"
exit $status
