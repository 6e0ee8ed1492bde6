#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Settings that make exports to its recipes would reach every level's make from here.
for name in $(sed -n 's/^export //p' Makefile flow/*.mk | sed 's/:=.*//'); do
    case $name in
        FLOW_HOME|TMPDIR) ;;
        *) unset "$name" ;;
    esac
done
unset MAKEFLAGS MAKELEVEL MFLAGS

LOG_DIR=build/signoff_steps
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
: > "$LOG_DIR/result"

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - started)) s)" | tee -a "$LOG_DIR/result"
    else
        echo "FAIL $name ($((SECONDS - started)) s)" | tee -a "$LOG_DIR/result"
        tail -n 15 "$LOG_DIR/$name.log" | sed "s/^/  $name: /" | tee -a "$LOG_DIR/result"
    fi
}

# Only SIGNOFF PASS signs a level off; OPEN and PARTIAL exit 0 but fail here.
signoff_pass() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# FLOW AND SIGN-OFF, LANE FIRST
# The lane's sign-off and the steps that need only the lane run beside the top's flow, each in
# a build folder of its own, so that the whole takes about as long as the top's flow and its
# sign-off.
step lane_flow make DESIGN=lsa_lane gds abstract
(
    step lane_signoff signoff_pass signoff/lsa_lane.toml
    step lane_targets scripts/targets.sh lsa_lane
    step lane_scan_shift tests/scan/run.sh lsa_lane build/lsa_lane/final.v
    step xprop tests/xprop/run.sh
    for corner in ss ff; do
        step sdf_$corner env SDF_CORNER=$corner SDF_DIR=build/clock_mux_sdf \
            bash -c 'source scripts/flow_libraries.sh && openroad -no_init -no_splash -exit -threads 4 tests/clock_mux/write_sdf.tcl'
        step clock_mux_sdf_$corner env TEST_BUILD=build/clock_mux_sdf/$corner tests/clock_mux/run.sh \
            --netlist build/lsa_lane/final.v --netlist-lanes 0 --sdf build/clock_mux_sdf/lsa_lane_$corner.sdf --sdf-corner $corner
    done
) &
lane_steps=$!
step clock_mux_routed tests/clock_mux/run.sh --netlist build/lsa_lane/final.v &
step top_flow make DESIGN=lsa gds

# The scan shift simulation, the longest of the top's tests, needs only the netlists and runs
# beside the top's sign-off.
step top_scan_shift tests/scan/run.sh lsa build/lsa/final.v build/lsa_lane/final.v &
step top_signoff signoff_pass signoff/lsa.toml

# TARGETS THAT THE COMMAND DOES NOT MEASURE, AND THE TOP'S TESTS
# The flat sessions read the lane's sign-off parasitics.
wait $lane_steps
step xprop_netlists tests/xprop/run.sh --lane-netlist build/lsa_lane/final.v --top-netlist build/lsa/final.v --jobs 3
step top_targets scripts/targets.sh lsa
step view_check scripts/view_check.sh
wait

passed=$(grep -c '^PASS' "$LOG_DIR/result")
failed=$(grep -c '^FAIL' "$LOG_DIR/result")
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
