#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock_mux
out=${TEST_BUILD:-$root/build/tests/clock_mux}
seed=1
filelist=""
bad_mux=1
defines=()
plusargs=()

usage() {
  echo "usage: $0 [--seed N] [--filelist FILE] [--define NAME=VALUE]... [--no-bad-mux] [+plusarg]..."
  echo "  --filelist FILE  design files, one a line, relative to the repository or absolute,"
  echo "                   \${FLOW_HOME} is expanded (default: the RTL)"
  echo "  --no-bad-mux     skip the monitor self-check with the combinational mux (RTL only)"
}

while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --filelist) filelist=$2; shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    --no-bad-mux) bad_mux=0; shift ;;
    +*) plusargs+=("$1"); shift ;;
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
      echo "clock_mux: FAIL, no file matches $pattern"
      exit 1
    fi
  done
  design=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/macros/*.sv tests/models/*.v)
fi
bench=("$here/pulse_monitor.sv" "$here/clock_mux_tb.sv")

status=0

# GLITCH-FREE MUX
echo "clock_mux: compiling ${#design[@]} design files"
if ! iverilog -g2012 -s clock_mux_tb "${defines[@]}" -o "$out/good.vvp" "${design[@]}" "${bench[@]}" \
    > "$out/good_compile.log" 2>&1; then
  cat "$out/good_compile.log"
  echo "clock_mux: FAIL, compile error"
  exit 1
fi
start=$(date +%s)
timeout 1800 vvp -n "$out/good.vvp" +seed="$seed" "${plusargs[@]}" > "$out/good.log" 2>&1
rc=$?
grep -E '^(clock_mux|CLOCK MUX|ERROR|MONITOR)' "$out/good.log" | head -60
if [ $rc -ne 0 ] || ! grep -q '^CLOCK MUX PASS' "$out/good.log"; then
  echo "clock_mux: FAIL, run exit code $rc, log $out/good.log"
  status=1
fi
echo "clock_mux: run took $(( $(date +%s) - start )) s"

# MONITOR SELF-CHECK
# The bench with the lane clock mux replaced by a plain select must stop on a short pulse. The
# lanes stay disabled in this run, since only the switches matter.
if [ $bad_mux -eq 1 ]; then
  wrapper=$here/bad_clock_mux.sv
  module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$wrapper" | head -1)
  bad_design=()
  replaced=0
  for file in "${design[@]}"; do
    if [ "$(basename "$file")" = "$module.sv" ]; then
      bad_design+=("$wrapper")
      replaced=1
    else
      bad_design+=("$file")
    fi
  done
  if [ $replaced -ne 1 ]; then
    echo "clock_mux: FAIL, no design file $module.sv for the bad mux to replace"
    status=1
  elif ! iverilog -g2012 -s clock_mux_tb "${defines[@]}" -o "$out/bad.vvp" "${bad_design[@]}" "${bench[@]}" \
      > "$out/bad_compile.log" 2>&1; then
    cat "$out/bad_compile.log"
    echo "clock_mux: FAIL, bad mux compile error"
    status=1
  else
    timeout 600 vvp -n "$out/bad.vvp" +seed="$seed" +stop_on_short +clock_only "${plusargs[@]}" > "$out/bad.log" 2>&1
    rc=$?
    grep -m 3 '^MONITOR ERROR' "$out/bad.log"
    if [ $rc -ne 0 ] && grep -q '^MONITOR ERROR: short' "$out/bad.log"; then
      echo "clock_mux: bad mux caught by the pulse monitor, as required"
    else
      echo "clock_mux: FAIL, bad mux not caught (exit code $rc), log $out/bad.log"
      status=1
    fi
  fi
else
  echo "clock_mux: bad mux self-check not run (--no-bad-mux)"
fi

if [ $status -eq 0 ]; then
  echo "clock_mux: PASS"
else
  echo "clock_mux: FAIL"
fi
exit $status
