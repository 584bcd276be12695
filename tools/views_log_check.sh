#!/bin/bash
# ============================================================================
# views_log_check.sh : fails a view readback log on warnings
# ============================================================================
# Usage: views_log_check.sh LOG [FIRST LAST]. With two marker lines only the
# part of the log between them is judged, so that what a session reads
# before the view under test does not count.
#
# Four messages stand for known properties of the design, its constraints
# or the kit and pass: STA-3793 (the top ties the banks' bank_id and
# req0_late pins), STA-9716 (the top's outputs that are tied to a constant
# have no arc), STA-0469 (the array macro's hold derate at SS is over 2 by
# its corner factor) and STA-1122 (the kit's fast libraries lack a few arcs
# of the slow ones, which a session with several corners reports).

log=$1
first=${2:-}
last=${3:-}
allowed='STA-3793|STA-9716|STA-0469|STA-1122'

if [ ! -s "$log" ]; then
    echo "views log check: $log is missing or empty"
    exit 1
fi
if [ -n "$first" ]; then
    grep -qF "$first" "$log" && grep -qF "$last" "$log" \
        || { echo "views log check: $log lacks the lines '$first' and '$last'"; exit 1; }
    part=$(awk -v first="$first" -v last="$last" '
        !inside && index($0, first) == 1 { inside = 1; print; next }
        inside { print }
        inside && index($0, last) == 1 { inside = 0 }' "$log")
else
    part=$(cat "$log")
fi

faults=$(grep -E '^\[(WARNING|ERROR) |^(Warning|Error)[: ]' <<< "$part" | grep -vE "\[WARNING ($allowed)\]")
if [ -n "$faults" ]; then
    echo "$faults" | cut -c1-200 | head -20
    echo "views log check: $log has the warnings or errors above"
    exit 1
fi
exit 0
