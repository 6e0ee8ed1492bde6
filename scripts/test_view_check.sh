#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

view=${1:-${VIEW_DIR:-build/lsa_lane/abstract}}
scratch=${VIEW_CHECK_DIR:-build/view_check}/test
rm -rf "$scratch"
mkdir -p "$scratch/good" "$scratch/bad/view"
pin='sensor_data[28]'
shift_ps=50

# LIBRARIES
source scripts/flow_libraries.sh

# BAD VIEW
# The fast view with the hold of one sensor pin against clk_hr 50 ps short, every entry of
# its tables.
cp "$view"/lsa_lane_ff.lib "$scratch/bad/view/"
tclsh /dev/stdin "$scratch/bad/view/lsa_lane_ff.lib" "$pin" "$shift_ps" <<'EOF'
lassign $argv file target shift
set handle [open $file]
set lines [split [read $handle] "\n"]
close $handle
set changed 0
set pin ""
set related ""
set type ""
set out {}
foreach line $lines {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    regexp {related_pin : "(.*)";} $line -> related
    regexp {timing_type : (\S+);} $line -> type
    if { $pin == $target && $related == "clk_hr" && $type == "hold_rising" && [string match *values(* $line] } {
        set rest $line
        set line ""
        while { [regexp -indices {[-0-9]+\.[0-9]+} $rest match] } {
            lassign $match first last
            append line [string range $rest 0 [expr { $first - 1 }]]
            append line [format %.5f [expr { [string range $rest $first $last] - $shift }]]
            set rest [string range $rest [expr { $last + 1 }] end]
        }
        append line $rest
        incr changed
    }
    lappend out $line
}
set handle [open $file w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "$changed tables changed"
exit [expr { $changed == 0 }]
EOF
[ $? = 0 ] || { echo "NOT OK: no hold table of $pin against clk_hr in $view/lsa_lane_ff.lib"; exit 1; }

# SESSIONS
# One flat session serves both views.
session() {
    local dir=$1 side=$2 view_dir=$3
    env VIEW_CHECK_DIR="$dir" VIEW_CHECK_SIDE=$side VIEW_DIR="$view_dir" FLAT_MODE=hr FLAT_CORNER=FF \
        sta -no_splash -threads 1 -exit scripts/view_check.tcl > "$dir/${side}_hr_FF.log" 2>&1
}
session "$scratch/good" flat "$view" &
session "$scratch/good" view "$view" &
session "$scratch/bad" view "$scratch/bad/view" &
wait
cp "$scratch/good/slack_flat_hr_FF.tsv" "$scratch/bad/"
for run in good bad; do
    VIEW_CHECK_DIR="$scratch/$run" VIEW_CHECK_STEP=compare tclsh scripts/view_check.tcl > "$scratch/$run.log"
    echo $? > "$scratch/$run.status"
done

# VERDICT
# The bad view must fail on that pin, by the 50 ps in every lane, where the good view does not.
failures=0
if [ "$(cat "$scratch/bad.status")" = 1 ] && grep -qF "FAIL view_check_hold_hr_FF $pin:" "$scratch/bad.log"; then
    echo "ok: bad view fails: $(grep -F "FAIL view_check_hold_hr_FF $pin:" "$scratch/bad.log")"
else
    echo "NOT OK: the bad view (exit $(cat "$scratch/bad.status")) printed no FAIL line for the hold of $pin"
    failures=$((failures + 1))
fi
apart=$(join -t $'\t' \
    <(awk -F'\t' -v pin="$pin" '$1=="hr" && $3=="hold" && $4==pin { print $5 "\t" $8 }' "$scratch/good/comparison.tsv" | sort) \
    <(awk -F'\t' -v pin="$pin" '$1=="hr" && $3=="hold" && $4==pin { print $5 "\t" $8 }' "$scratch/bad/comparison.tsv" | sort) |
    awk -F'\t' -v shift="$shift_ps" '{ d = $3 - $2 - shift; if (d < 0) d = -d; if (d > 0.5) bad++ } END { print NR, bad + 0 }')
read -r lanes off <<< "$apart"
if [ "$lanes" = 8 ] && [ "$off" = 0 ]; then
    echo "ok: the difference moves by $shift_ps ps in all 8 lanes"
else
    echo "NOT OK: the difference moves by $shift_ps ps in $((lanes - off)) of $lanes lanes"
    failures=$((failures + 1))
fi
if grep -qF "FAIL view_check_hold_hr_FF $pin:" "$scratch/good.log"; then
    echo "NOT OK: the good view fails on the same pin: $(grep -F "FAIL view_check_hold_hr_FF $pin:" "$scratch/good.log")"
    failures=$((failures + 1))
else
    echo "ok: the good view passes the hold of $pin"
fi

echo "view check test: $((3 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
