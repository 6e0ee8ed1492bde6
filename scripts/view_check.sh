#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export VIEW_DIR=${1:-${VIEW_DIR:-build/lsa_lane/abstract}}
out=${VIEW_CHECK_DIR:-build/view_check}
export VIEW_CHECK_DIR=$out
modes=${VIEW_CHECK_MODES:-hs hr shift}
corners=${VIEW_CHECK_CORNERS:-SS FF}
# four single-threaded sessions at a time
slots=${VIEW_CHECK_JOBS:-4}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/slack_*.tsv "$out"/comparison.tsv

# LIBRARIES
source scripts/flow_libraries.sh

# SESSIONS
# The flat sessions take the longest and go first.
names=()
for side in flat view; do
    for corner in $corners; do
        for mode in $modes; do
            name=${side}_${mode}_$corner
            names+=("$name")
            while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
                wait -n
            done
            ( env VIEW_CHECK_SIDE=$side FLAT_MODE=$mode FLAT_CORNER=$corner \
                sta -no_splash -threads 1 -exit scripts/view_check.tcl > "$out/$name.log" 2>&1
              echo $? > "$out/$name.status" ) &
        done
    done
done
wait

# A session that failed fails the check in its own name, and leaves its table out.
failed=0
for name in "${names[@]}"; do
    if [ "$(cat "$out/$name.status")" != 0 ]; then
        grep -E '^FAIL ' "$out/$name.log" || echo "FAIL view_check_session $name could not run, see $out/$name.log"
        rm -f "$out/slack_$name.tsv"
        failed=1
    fi
done

VIEW_CHECK_STEP=compare tclsh scripts/view_check.tcl || failed=1
exit $failed
