#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
    lsa|lsa_lane) ;;
    *) echo "usage: scripts/targets.sh lsa|lsa_lane" >&2; exit 2 ;;
esac
out=${TARGETS_DIR:-build/targets/$level}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/summary.txt
# four single-threaded sessions at a time
slots=${TARGETS_JOBS:-4}

# LIBRARIES
source scripts/flow_libraries.sh

# SESSIONS
names=()
start() {
    local name=$1
    shift
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
        wait -n
    done
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

start layout env LAYOUT_LEVEL="$level" openroad -no_init -no_splash -exit -threads 1 scripts/layout_targets.tcl
if [ "$level" = lsa ]; then
    for corner in SS FF; do
        for mode in hs hr shift; do
            start "flat_${mode}_$corner" env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT_DIR="$out" \
                sta -no_splash -threads 1 -exit scripts/flat_timing.tcl
        done
        for mode in hs hr; do
            start "clock_${mode}_$corner" env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT_DIR="$out" \
                sta -no_splash -threads 1 -exit scripts/clock_targets.tcl
        done
    done
fi
wait

# VERDICTS
# Each session's PASS and FAIL lines. A session that failed without saying why, or that
# printed no verdict, fails in its own name.
for name in "${names[@]}"; do
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2>/dev/null || echo none)
    grep -E '^(PASS|FAIL) ' "$log"
    if [ "$status" != 0 ] && ! grep -q '^FAIL ' "$log"; then
        echo "FAIL $name could not run (exit $status), see $log"
    elif ! grep -qE '^(PASS|FAIL) ' "$log"; then
        echo "FAIL $name printed no verdict, see $log"
    fi
done > "$out/summary.txt"
cat "$out/summary.txt"

passed=$(grep -c '^PASS ' "$out/summary.txt")
failed=$(grep -c '^FAIL ' "$out/summary.txt")
echo "$level: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
