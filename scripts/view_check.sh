#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The lane's views (the default), or with VIEW_LEVEL=lsa the top's hand-off views
level=${VIEW_LEVEL:-lsa_lane}
case $level in
    lsa_lane) name=view_check; views=build/lsa_lane/abstract ;;
    lsa) name=top_view_check; views=build/handoff/lsa ;;
    *) echo "FAIL view_check no level $level (lsa_lane or lsa)"; exit 1 ;;
esac
export VIEW_DIR=${1:-${VIEW_DIR:-$views}}
out=${VIEW_CHECK_DIR:-build/$name}
export VIEW_CHECK_DIR=$out
modes=${VIEW_CHECK_MODES:-hs hr shift}
corners=${VIEW_CHECK_CORNERS:-SS FF}
# four single-threaded sessions at a time
slots=${VIEW_CHECK_JOBS:-4}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/slack_*.tsv "$out"/margin_*.tsv "$out"/comparison.tsv

# LIBRARIES
source scripts/flow_libraries.sh

# SESSIONS
# The flat sessions take the longest and go first.
names=()
for side in flat view; do
    for corner in $corners; do
        for mode in $modes; do
            session=${side}_${mode}_$corner
            names+=("$session")
            while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
                wait -n
            done
            ( env VIEW_CHECK_SIDE=$side FLAT_MODE=$mode FLAT_CORNER=$corner \
                sta -no_splash -threads 1 -exit scripts/$name.tcl > "$out/$session.log" 2>&1
              echo $? > "$out/$session.status" ) &
        done
    done
done
wait

# A session that failed fails the check in its own name, and leaves its table out.
failed=0
for session in "${names[@]}"; do
    if [ "$(cat "$out/$session.status")" != 0 ]; then
        grep -E '^FAIL ' "$out/$session.log" || echo "FAIL ${name}_session $session could not run, see $out/$session.log"
        rm -f "$out/slack_$session.tsv" "$out/margin_$session.tsv"
        failed=1
    fi
done

VIEW_CHECK_STEP=compare tclsh scripts/$name.tcl || failed=1
exit $failed
