#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export POWER_IR_DIR=${POWER_IR_DIR:-build/power_ir}
export POWER_IR_ODB=${POWER_IR_ODB:-build/lsa/final.odb}
export POWER_IR_SPEF=${POWER_IR_SPEF:-build/signoff/lsa/parasitics/SS.spef}
export POWER_IR_ACTIVITY=${POWER_IR_ACTIVITY:-build/signoff/lsa/activity/activity.tcl}
mkdir -p "$POWER_IR_DIR"
rm -f "$POWER_IR_DIR"/*.log "$POWER_IR_DIR"/*.csv "$POWER_IR_DIR"/*.tsv "$POWER_IR_DIR"/*.txt \
    "$POWER_IR_DIR"/*.json "$POWER_IR_DIR"/settings.env
summary=$POWER_IR_DIR/summary.txt

# The flow's settings for the top, with the lane views as they stand. A make that called this
# script must not pass its variables on.
openroad_session() {
    env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s openroad DESIGN=lsa BLOCK_VIEWS_FROZEN=1 \
        SCRIPT=scripts/top_power_ir.tcl
}
make_value() {
    env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s -f Makefile -f - DESIGN=lsa "power-ir-value-$1" <<'EOF'
power-ir-value-%:
	@echo $($*)
EOF
}

# A session that stopped without its closing line fails in its own name
session_done() {
    local name=$1 status=$2 log=$3
    if [ "$status" != 0 ] || ! grep -q '^SESSION DONE' "$log"; then
        echo "FAIL $name could not run (exit $status), see $log"
        grep -m3 -E '^(Error|\[ERROR)' "$log"
        return 1
    fi
}

finish() {
    if [ "$1" != 0 ] && ! grep -q '^FAIL ' "$summary"; then
        echo "FAIL check could not run, see $POWER_IR_DIR" | tee -a "$summary"
    fi
    echo "total $SECONDS s"
    passed=$(grep -c '^PASS ' "$summary")
    failed=$(grep -c '^FAIL ' "$summary")
    echo "lsa power and IR drop: $passed passed, $failed failed"
    [ "$1" = 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

# SETTINGS
SS_LIBS=$(make_value SS_LIBS)
POWER_IR_MACRO_LIBS="$(make_value MACRO_LIBS) $(make_value BLOCK_SS_LIBS)"
export SS_LIBS POWER_IR_MACRO_LIBS
python3 scripts/top_power_ir.py settings | tee "$summary"
[ "${PIPESTATUS[0]}" = 0 ] || finish 1
set -a
source "$POWER_IR_DIR/settings.env"
set +a

# POWER
start=$SECONDS
POWER_IR_STEP=power openroad_session > "$POWER_IR_DIR/power.log" 2>&1
session_done power $? "$POWER_IR_DIR/power.log" | tee -a "$summary"
[ "${PIPESTATUS[0]}" = 0 ] || finish 1
echo "power session $((SECONDS - start)) s"
python3 scripts/top_power_ir.py watts | tee -a "$summary"
[ "${PIPESTATUS[0]}" = 0 ] || finish 1

# STATIC DROP, ONE SESSION A NET
for net in VDD VSS; do
    start=$SECONDS
    POWER_IR_STEP=ir POWER_IR_NET=$net openroad_session > "$POWER_IR_DIR/ir_$net.log" 2>&1
    session_done "ir_$net" $? "$POWER_IR_DIR/ir_$net.log" | tee -a "$summary"
    [ "${PIPESTATUS[0]}" = 0 ] || finish 1
    echo "ir $net session $((SECONDS - start)) s"
done
python3 scripts/top_power_ir.py drops | tee -a "$summary"
finish "${PIPESTATUS[0]}"
