#!/usr/bin/env bash
# Continuous-integration checks: function checks of both levels, the lane flow through
# placement with its floorplan and scan checks, early sign-off of both levels, and the
# project's own short tests. Three groups run side by side; each step is counted.
set -uo pipefail
cd "$(dirname "$0")/.."

# Settings that make exports to its recipes would reach every level's make from here, so
# the levels are started with the environment that a shell gives them.
for name in $(sed -n 's/^export //p' Makefile flow/*.mk | sed 's/:=.*//'); do
    case $name in
        FLOW_HOME|TMPDIR) ;;
        *) unset "$name" ;;
    esac
done
unset MAKEFLAGS MAKELEVEL MFLAGS

LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# STEP RUNNER
# A step passes on exit status 0; its log is kept, and the tail is shown on a failure.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - started)) s)" >> "$LOG_DIR/$GROUP.result"
    else
        echo "FAIL $name ($((SECONDS - started)) s)" >> "$LOG_DIR/$GROUP.result"
        tail -n 25 "$LOG_DIR/$name.log" | sed "s/^/  $name: /" >> "$LOG_DIR/$GROUP.result"
    fi
}

# signoff prints its verdict last; PASS, OPEN and PARTIAL are the verdicts that exit 0
signoff_step() {
    signoff run "$@"
}

# GROUP FUNCTION
function_group() {
    GROUP=function
    step lock signoff lock
    step top_function signoff_step signoff/lsa.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_lsa_function
    step lane_function signoff_step signoff/lsa_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_lsa_lane_function
}

# GROUP LANE FLOW
flow_group() {
    GROUP=flow
    step lane_place make place DESIGN=lsa_lane
    step lane_timing make timing DESIGN=lsa_lane
    step lane_check_floorplan make check-floorplan DESIGN=lsa_lane
    step lane_check_floorplan_fails make test-check-floorplan DESIGN=lsa_lane
    step lane_place_checks_fail make test-place-checks DESIGN=lsa_lane
    step lane_early signoff_step signoff/lsa_lane.toml --early build/lsa_lane/4_place.odb
    step top_synth env ABSTRACT_FROM=4_place make synth DESIGN=lsa
    step top_early signoff_step signoff/lsa.toml --early build/lsa/synth.v
}

# GROUP OWN TESTS
own_group() {
    GROUP=own
    step model_tests python3 -m pytest -q model
    step xprop tests/xprop/run.sh
    step map_shift tests/map_shift/run.sh
    step map_shift_fails make test-map-shift
    step block_settings scripts/test_block_settings.sh
}

function_group &
flow_group &
own_group &
wait

cat "$LOG_DIR"/*.result
passed=$(cat "$LOG_DIR"/*.result | grep -c '^PASS')
failed=$(cat "$LOG_DIR"/*.result | grep -c '^FAIL')
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
