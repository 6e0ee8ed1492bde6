#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/map_shift
out=${TEST_BUILD:-$root/build/map_shift}
controller=$root/rtl/top/lsa_line_controller.sv
seed=1
lines=2000
must_fail=0
run_limit=120

usage() {
  echo "usage: $0 [--controller FILE] [--out DIR] [--seed N] [--lines N] [--must-fail]"
  echo "  --controller FILE  line controller to simulate (default rtl/top/lsa_line_controller.sv);"
  echo "                     a pipe such as <(git show REV:rtl/top/lsa_line_controller.sv) will do"
  echo "  --out DIR          build folder (default build/map_shift)"
  echo "  --seed N           seed of the bench and of the synchronizer model (default 1)"
  echo "  --lines N          lines to check (default 2000)"
  echo "  --must-fail        pass only if the bench fails on mixed rows"
}

while [ $# -gt 0 ]; do
  case $1 in
    --controller) controller=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --lines) lines=$2; shift 2 ;;
    --must-fail) must_fail=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

fail() {
  echo "map_shift: FAIL, $*"
  exit 2
}

# CONTROLLER COPY
# A pipe can be read only once, so the controller is copied into the build folder before the
# script moves to the repository root.
mkdir -p "$out"
out=$(cd "$out" && pwd)
copy=$out/lsa_line_controller.sv
cat "$controller" > "$copy" || fail "cannot read $controller"
[ -s "$copy" ] || fail "$controller is empty"
cd "$root"

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
defines=()
if grep -Eq '^\s*input\s+logic\s+sensor_rst_n\b' "$copy"; then
  defines+=(-DSENSOR_RESET_PORT)
fi

# COMPILE
# The synchronizer model takes the place of rtl/common/lsa_sync.sv.
sources=("$copy" rtl/common/lsa_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.v "$here/lsa_sync_model.sv"
  "$here/map_shift_tb.sv")
for file in "${sources[@]}"; do
  [ -e "$file" ] || fail "no $file"
done
start=$SECONDS
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-PINMISSING -Wno-INITIALDLY \
    -Wno-ZERODLY "${defines[@]}" --top-module map_shift_tb -Mdir "$out/obj" -o map_shift_tb "${sources[@]}" \
    > "$out/compile.log" 2>&1; then
  tail -n 30 "$out/compile.log"
  fail "compile error, log $out/compile.log"
fi
warnings=$(grep -c '^%Warning' "$out/compile.log" || true)
echo "map_shift: compiled $controller in $((SECONDS - start)) s, $warnings warnings"

# SIMULATION
start=$SECONDS
rc=0
timeout "$run_limit" "$out/obj/map_shift_tb" +seed="$seed" +lines="$lines" +verilator+quiet > "$out/run.log" 2>&1 || rc=$?
echo "map_shift: $lines lines, seed $seed, in $((SECONDS - start)) s"
grep -m 3 '^MIXED' "$out/run.log" || true
grep -E '^BENCH' "$out/run.log" | head -8 || true

# VERDICT
unparsed=$(grep -Ev '^(BENCH |MIXED line |- .*: Verilog \$finish$)' "$out/run.log" || true)
verdicts=$(grep -Ec '^BENCH (PASS|FAIL): [0-9]+ lines, [0-9]+ mixed rows$' "$out/run.log" || true)
if [ "$rc" -ne 0 ]; then
  fail "bench exit code $rc, log $out/run.log"
elif [ -n "$unparsed" ]; then
  echo "$unparsed" | head -5
  fail "unparsed lines in $out/run.log"
elif [ "$verdicts" -ne 1 ]; then
  fail "$verdicts verdicts in $out/run.log"
fi
verdict=$(sed -n 's/^BENCH \(PASS\|FAIL\): .*/\1/p' "$out/run.log")
mixed=$(sed -n 's/^BENCH [A-Z]*: [0-9]* lines, \([0-9]*\) mixed rows$/\1/p' "$out/run.log")

if [ $must_fail -eq 1 ]; then
  if [ "$verdict" = FAIL ] && [ "$mixed" -gt 0 ]; then
    echo "map_shift: $controller fails with $mixed mixed rows, as required"
    exit 0
  fi
  echo "map_shift: FAIL, $controller was not caught"
  exit 1
fi
if [ "$verdict" = PASS ]; then
  echo "map_shift: PASS"
  exit 0
fi
echo "map_shift: FAIL, log $out/run.log"
exit 1
