#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=build/power_ir/test
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

# A case runs the whole check in a folder of its own and must end with the expected status
# and print a line that matches the pattern.
expect() {
    local case_name=$1 want=$2 pattern=$3 status
    shift 3
    env POWER_IR_DIR="$scratch/$case_name" "$@" scripts/top_power_ir.sh > "$scratch/$case_name.log" 2>&1
    status=$?
    if [ "$status" = "$want" ] && grep -qE "$pattern" "$scratch/$case_name.log"; then
        echo "ok: $case_name exits $status: $(grep -m1 -E "$pattern" "$scratch/$case_name.log" | cut -c1-160)"
    else
        echo "NOT OK: $case_name (exit $status, expected $want) printed no line matching '$pattern'"
        grep -E '^(PASS|FAIL)' "$scratch/$case_name.log" | head -n 5
        failures=$((failures + 1))
    fi
}

# BAD INPUTS
# The lane's report without its power figure, a missing SPEF, and the SPEF of the lane
python3 - "$scratch/lane_report.json" <<'EOF'
import json, sys
report = json.load(open("build/signoff/lsa_lane/report.json"))
del report["figures"]["power_mw"]
json.dump(report, open(sys.argv[1], "w"))
EOF
expect lane_figure 1 '^FAIL settings lane_power_mw not found' LANE_REPORT="$scratch/lane_report.json"
expect spef_missing 1 '^FAIL inputs missing: .*none.spef' POWER_IR_SPEF="$scratch/none.spef"
expect spef_foreign 1 '^FAIL power could not run' POWER_IR_SPEF=build/lsa_lane/abstract/lsa_lane_ss.spef

# LIMITS
# A top limit of 0.1% that no grid meets, and one of 10% that the present grid does
for limit in 0.1 10.0; do
    sed -E "s/^ir_drop_pct = .*/ir_drop_pct = $limit/" signoff/lsa.limits.toml > "$scratch/limits_$limit.toml"
done
expect limit_tight 1 '^FAIL ir_drop_VDD .*limit 0.1%' TOP_LIMITS="$scratch/limits_0.1.toml"
expect limit_loose 0 '^PASS ir_drop_VSS .*limit 10%' TOP_LIMITS="$scratch/limits_10.0.toml"

echo "top power and IR check: $failures cases not as expected"
[ "$failures" -eq 0 ]
