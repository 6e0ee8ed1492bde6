#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=build/targets/test
rm -rf "$scratch"
mkdir -p "$scratch"
top_odb=${LAYOUT_ODB:-build/lsa/final.odb}
failures=0

# A case passes when its session exits with status 1 and prints the expected FAIL line.
expect_fail() {
    local case_name=$1 pattern=$2 status
    status=$(cat "$scratch/$case_name.status")
    if [ "$status" = 1 ] && grep -qE "$pattern" "$scratch/$case_name.log"; then
        echo "ok: $case_name fails: $(grep -m1 -E "$pattern" "$scratch/$case_name.log" | cut -c1-160)"
    else
        echo "NOT OK: $case_name (exit $status) printed no line matching '$pattern'"
        grep -E '^(PASS|FAIL|Error)' "$scratch/$case_name.log" | head -n 5
        failures=$((failures + 1))
    fi
}

run() {
    local case_name=$1
    shift
    ( "$@" > "$scratch/$case_name.log" 2>&1; echo $? > "$scratch/$case_name.status" ) &
}

# LIBRARIES
source scripts/flow_libraries.sh

# LANE MOVED
# u_lane3 1 um further north leaves a spine of about 12.9 um in column 1.
cat > "$scratch/move_lane.tcl" <<TCL
read_db $top_odb
set inst [[ord::get_db_block] findInst u_lane3]
set box [\$inst getBBox]
\$inst setPlacementStatus PLACED
\$inst setLocation [\$box xMin] [expr { [\$box yMin] + [[ord::get_db_block] getDbUnitsPerMicron] }]
write_db $scratch/lane_moved.odb
TCL
openroad -no_init -no_splash -exit -threads 1 "$scratch/move_lane.tcl" > "$scratch/move_lane.log" 2>&1

# SESSIONS
# Flat timing wants 100 ns of hold slack, the clock targets 1 ps of lane clock skew.
run flat_limit env FLAT_CORNER=FF FLAT_MODE=hs FLAT_SLACK_LIMIT_PS=100000 FLAT_REPORT_DIR="$scratch" \
    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl
run clock_limit env FLAT_CORNER=SS FLAT_MODE=hs CLOCK_LANE_SKEW_PS=1 FLAT_REPORT_DIR="$scratch" \
    sta -no_splash -threads 1 -exit scripts/clock_targets.tcl
run lane_moved env LAYOUT_LEVEL=lsa LAYOUT_ODB="$scratch/lane_moved.odb" \
    openroad -no_init -no_splash -exit -threads 1 scripts/layout_targets.tcl
run slvt_limit env LAYOUT_LEVEL=lsa LAYOUT_ODB="$top_odb" LAYOUT_SLVT_PCT=1 \
    openroad -no_init -no_splash -exit -threads 1 scripts/layout_targets.tcl
wait

# RUNNER
# A level whose database is missing fails, and so does a run of it.
run runner env LAYOUT_ODB="$scratch/missing.odb" TARGETS_DIR="$scratch/runner" scripts/targets.sh lsa_lane
wait

expect_fail flat_limit '^FAIL flat_hold_hs_FF .*below the limit of 100000 ps'
expect_fail clock_limit '^FAIL lane_skew_hs_SS .*over the limit of 1 ps'
expect_fail lane_moved '^FAIL spine_height .* to 12\.[0-9]+ um'
expect_fail slvt_limit '^FAIL slvt_share .*at most 1%'
expect_fail runner '^lsa_lane: [0-9]+ passed, [1-9][0-9]* failed'

echo "negative tests: $((5 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
