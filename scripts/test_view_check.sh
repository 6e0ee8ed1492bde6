#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# BAD VIEW
# The lane's fast view with the hold of one sensor pin against clk_hr 50 ps short, or the top's
# slow view (VIEW_LEVEL=lsa) with the late clock-to-output of one output against clk_core 20 ps
# longer, every entry of the arc's tables. The top's delay arcs take the mode SDC's late derate,
# so its difference moves by 21 ps.
level=${VIEW_LEVEL:-lsa_lane}
case $level in
    lsa_lane)
        name=view_check views=build/lsa_lane/abstract mode=hr corner=FF check=hold
        pin='sensor_data[28]' related=clk_hr arc=hold_rising condition='' tables='rise_constraint fall_constraint'
        shift_ps=-50 moved_ps=50 rows=8 ;;
    lsa)
        name=top_view_check views=build/handoff/lsa mode=hs corner=SS check=setup
        pin='out_data[31]' related=clk_core arc=rising_edge condition='clk_core | !clk_core' tables='cell_rise cell_fall'
        shift_ps=20 moved_ps=21.0 rows=1 ;;
    *)
        echo "NOT OK: no level $level (lsa_lane or lsa)"
        exit 1 ;;
esac
view=${1:-${VIEW_DIR:-$views}}
scratch=${VIEW_CHECK_DIR:-build/$name}/test
rm -rf "$scratch"
mkdir -p "$scratch/good" "$scratch/bad/view"
lib=${level}_$(echo "$corner" | tr A-Z a-z).lib

# LIBRARIES
source scripts/flow_libraries.sh

cp "$view/$lib" "$scratch/bad/view/"
tclsh /dev/stdin "$scratch/bad/view/$lib" "$pin" "$related" "$arc" "$condition" "$tables" "$shift_ps" <<'EOF'
lassign $argv file target related type condition tables shift
set handle [open $file]
set lines [split [read $handle] "\n"]
close $handle
set changed 0
set pin ""
set table ""
lassign {} arc_related arc_type arc_when
set out {}
foreach line $lines {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    if { [regexp {^\s*timing\(\)} $line] } {
        lassign {} arc_related arc_type arc_when
    }
    regexp {related_pin : "(.*)";} $line -> arc_related
    regexp {timing_type : (\S+);} $line -> arc_type
    regexp {when : "(.*)";} $line -> arc_when
    regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
    if { $pin == $target && $arc_related == $related && $arc_type == $type
         && ($condition == "" || $arc_when == $condition) && $table in $tables && [string match *values(* $line] } {
        set rest $line
        set line ""
        while { [regexp -indices {[-0-9]+\.[0-9]+} $rest match] } {
            lassign $match first last
            append line [string range $rest 0 [expr { $first - 1 }]]
            append line [format %.5f [expr { [string range $rest $first $last] + $shift }]]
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
[ $? = 0 ] || { echo "NOT OK: no $arc tables of $pin against $related in $view/$lib"; exit 1; }

# SESSIONS
# One flat session serves both views.
session() {
    local dir=$1 side=$2 view_dir=$3
    env VIEW_CHECK_DIR="$dir" VIEW_CHECK_SIDE=$side VIEW_DIR="$view_dir" FLAT_MODE=$mode FLAT_CORNER=$corner \
        sta -no_splash -threads 1 -exit scripts/$name.tcl > "$dir/${side}_${mode}_$corner.log" 2>&1
}
session "$scratch/good" flat "$view" &
session "$scratch/good" view "$view" &
session "$scratch/bad" view "$scratch/bad/view" &
wait
cp "$scratch"/good/*_flat_${mode}_$corner.tsv "$scratch/bad/"
for run in good bad; do
    VIEW_CHECK_DIR="$scratch/$run" VIEW_CHECK_STEP=compare tclsh scripts/$name.tcl > "$scratch/$run.log"
    echo $? > "$scratch/$run.status"
done

# VERDICT
# The bad view must fail on that pin, by the shift in every lane, where the good view does not.
failing="FAIL ${name}_${check}_${mode}_$corner $pin:"
failures=0
if [ "$(cat "$scratch/bad.status")" = 1 ] && grep -qF "$failing" "$scratch/bad.log"; then
    echo "ok: bad view fails: $(grep -F "$failing" "$scratch/bad.log")"
else
    echo "NOT OK: the bad view (exit $(cat "$scratch/bad.status")) printed no FAIL line for the $check of $pin"
    failures=$((failures + 1))
fi
differences() {
    awk -F'\t' -v mode="$mode" -v check="$check" -v pin="$pin" \
        '$1==mode && $3==check && $4==pin { print $1 "/" $2 "/" $3 "/" $4 "/" $5 "\t" $NF }' "$scratch/$1/comparison.tsv" | sort
}
apart=$(join -t $'\t' <(differences good) <(differences bad) |
    awk -F'\t' -v moved="$moved_ps" '{ d = $3 - $2 - moved; if (d < 0) d = -d; if (d > 0.5) bad++ } END { print NR, bad + 0 }')
read -r found off <<< "$apart"
if [ "$found" = "$rows" ] && [ "$off" = 0 ]; then
    echo "ok: the difference moves by $moved_ps ps in $found of $rows rows"
else
    echo "NOT OK: the difference moves by $moved_ps ps in $((found - off)) of $found rows, $rows expected"
    failures=$((failures + 1))
fi
if grep -qF "$failing" "$scratch/good.log"; then
    echo "NOT OK: the good view fails on the same pin: $(grep -F "$failing" "$scratch/good.log")"
    failures=$((failures + 1))
else
    echo "ok: the good view passes the $check of $pin"
fi

echo "view check test: $((3 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
