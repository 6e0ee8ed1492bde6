#!/usr/bin/env bash
# route_clean.sh REPORT: fails where the detailed route's violation report REPORT is missing or
# lists a violation, and prints how many it lists.
set -uo pipefail
report=${1:?usage: route_clean.sh REPORT}
if [ ! -f "$report" ]; then
    echo "route_clean: FAIL no violation report $report"
    exit 1
fi
count=$(grep -c '^violation type' "$report")
if [ "$count" -gt 0 ]; then
    echo "route_clean: FAIL $count route violations left in $report"
    exit 1
fi
echo "route_clean: PASS no route violation in $report"
