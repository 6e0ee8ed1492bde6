#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop
out=${TEST_BUILD:-$root/build/tests/xprop}
seeds="1 2 3 4"
filelist=""
negative=1
defines=()

usage() {
  echo "usage: $0 [--seeds \"N ...\"] [--filelist FILE] [--define NAME=VALUE]... [--no-negative]"
  echo "  --filelist FILE  design files, one a line, relative to the repository or absolute,"
  echo "                   \${FLOW_HOME} is expanded (default: the RTL)"
  echo "  --no-negative    skip the run without rst_core_n that must fail"
}

while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=$2; shift 2 ;;
    --filelist) filelist=$2; shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    --no-negative) negative=0; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

mkdir -p "$out"
cd "$root" || exit 2

# DESIGN FILES
design=()
if [ -n "$filelist" ]; then
  while read -r line; do
    case $line in ''|'#'*) continue ;; esac
    line=${line//'${FLOW_HOME}'/${FLOW_HOME:-}}
    design+=("$line")
  done < "$filelist"
else
  for pattern in rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.sv tests/models/*.v; do
    if [ ! -e "$pattern" ]; then
      echo "xprop: FAIL, no file matches $pattern"
      exit 1
    fi
  done
  design=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.sv tests/models/*.v)
fi

if ! iverilog -g2012 -s xprop_tb "${defines[@]}" -o "$out/xprop.vvp" "${design[@]}" "$here/xprop_tb.sv" \
    > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "xprop: FAIL, compile error"
  exit 1
fi

status=0

# RESETS AT MINIMUM LENGTH
for seed in $seeds; do
  log=$out/seed$seed.log
  timeout 300 vvp -n "$out/xprop.vvp" +seed="$seed" > "$log" 2>&1
  rc=$?
  grep -E '^(xprop|XPROP)' "$log" | head -12
  if [ $rc -ne 0 ] || ! grep -q '^XPROP PASS' "$log"; then
    echo "xprop: FAIL, seed $seed, exit code $rc, log $log"
    status=1
  fi
done

# CHECK SELF-TEST
# Without rst_core_n the core flops keep their unknown start value, so the check must fail.
if [ $negative -eq 1 ]; then
  log=$out/no_core_reset.log
  timeout 300 vvp -n "$out/xprop.vvp" +seed=1 +skip_reset=core > "$log" 2>&1
  rc=$?
  grep -m 3 -E '^XPROP' "$log"
  if [ $rc -ne 0 ] && grep -q '^XPROP ERROR' "$log"; then
    echo "xprop: run without rst_core_n fails, as required"
  else
    echo "xprop: FAIL, run without rst_core_n was not caught (exit code $rc), log $log"
    status=1
  fi
else
  echo "xprop: negative run not done (--no-negative)"
fi

if [ $status -eq 0 ]; then
  echo "xprop: PASS"
else
  echo "xprop: FAIL"
fi
exit $status
