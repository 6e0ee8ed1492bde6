#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop
out=${TEST_BUILD:-}
seeds="1 2 3 4"
filelist=""
lane_netlist=""
top_netlist=""
negative=1
parallel=1
run_limit=""
defines=()

usage() {
  echo "usage: $0 [--seeds \"N ...\"] [--filelist FILE | --lane-netlist FILE [--top-netlist FILE]]"
  echo "       [--jobs N] [--timeout S] [--define NAME=VALUE]... [--no-negative]"
  echo "  --filelist FILE      design files, one a line, relative to the repository or absolute,"
  echo "                       \${FLOW_HOME} is expanded (default: the RTL)"
  echo "  --lane-netlist FILE  lane netlist in all eight lanes, with the kit cell models"
  echo "                       (build folder build/xprop_gate)"
  echo "  --top-netlist FILE   top netlist in place of the top RTL, with --lane-netlist"
  echo "  --jobs N             simulations at a time (default 1)"
  echo "  --timeout S          limit of each simulation (default 300 s, 1800 s on netlists)"
  echo "  --no-negative        skip the run without rst_core_n that must fail"
}

while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=$2; shift 2 ;;
    --filelist) filelist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --jobs) parallel=$2; shift 2 ;;
    --timeout) run_limit=$2; shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    --no-negative) negative=0; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
if { [ -n "$lane_netlist" ] && [ -n "$filelist" ]; } || { [ -n "$top_netlist" ] && [ -z "$lane_netlist" ]; }; then
  usage
  exit 2
fi
for name in lane_netlist top_netlist; do
  if [ -n "${!name}" ] && [ -e "${!name}" ]; then
    printf -v "$name" '%s' "$(cd "$(dirname "${!name}")" && pwd)/$(basename "${!name}")"
  fi
done

cd "$root" || exit 2

# NETLIST FILELIST
if [ -n "$lane_netlist" ]; then
  out=${out:-$root/build/xprop_gate}
  mkdir -p "$out"
  generator=(python3 "$here/netlist_filelist.py" --lane-netlist "$lane_netlist" --out "$out")
  if [ -n "$top_netlist" ]; then
    generator+=(--top-netlist "$top_netlist")
  fi
  if ! "${generator[@]}"; then
    echo "xprop: FAIL, no filelist for the netlists"
    exit 1
  fi
  filelist=$out/design.f
  run_limit=${run_limit:-1800}
fi
out=${out:-$root/build/tests/xprop}
run_limit=${run_limit:-300}
mkdir -p "$out"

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

start=$(date +%s)
if ! iverilog -g2012 -s xprop_tb "${defines[@]}" -o "$out/xprop.vvp" "${design[@]}" "$here/xprop_tb.sv" \
    > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | tail -40
  echo "xprop: FAIL, compile error"
  exit 1
fi
echo "xprop: compiled ${#design[@]} design files in $(( $(date +%s) - start )) s"

# SIMULATIONS
# Each run leaves its exit code and wall time in NAME.rc beside its log.
simulate() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  timeout "$run_limit" vvp -n "$out/xprop.vvp" "$@" > "$out/$name.log" 2>&1
  echo "$? $(( $(date +%s) - begin ))" > "$out/$name.rc"
}

runs=()
for seed in $seeds; do
  runs+=("seed$seed")
done
if [ $negative -eq 1 ]; then
  runs+=(no_core_reset)
fi
for name in "${runs[@]}"; do
  rm -f "$out/$name.rc"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  case $name in
    seed*) simulate "$name" +seed="${name#seed}" & ;;
    *) simulate "$name" +seed=1 +skip_reset=core & ;;
  esac
done
wait

result() {
  local name=$1
  rc=-1
  seconds=0
  if [ -s "$out/$name.rc" ]; then
    read -r rc seconds < "$out/$name.rc"
  fi
  log=$out/$name.log
}

# Unknown samples of each output, from the count line at the end of a run
unknown_counts() {
  sed -n 's/^XPROP unknown samples by output: //p' "$1" | tr ' ' '\n' | paste - -
}

status=0
declare -A unknown_in_seeds=()

# RESETS AT MINIMUM LENGTH
for seed in $seeds; do
  result "seed$seed"
  grep -E '^(xprop|XPROP ERROR)' "$log" | head -11
  grep -E '^XPROP (PASS|FAIL|unknown)' "$log"
  while read -r output count; do
    if [ "$count" -gt 0 ]; then
      unknown_in_seeds[$output]=1
    fi
  done < <(unknown_counts "$log")
  if [ "$rc" -ne 0 ] || ! grep -q '^XPROP PASS' "$log"; then
    echo "xprop: FAIL, seed $seed, exit code $rc after $seconds s, log $log"
    status=1
  else
    echo "xprop: seed $seed passed in $seconds s"
  fi
done

# CHECK SELF-TEST
# Without rst_core_n the core flops keep their unknown start value, so the check must fail. It
# must fail on an output that the seeds kept known, or an output unknown in every run would
# make the self-test pass by itself.
if [ $negative -eq 1 ]; then
  result no_core_reset
  grep -m 3 -E '^XPROP ERROR' "$log"
  grep -E '^XPROP unknown' "$log"
  caught=""
  while read -r output count; do
    if [ "$count" -gt 0 ] && [ -z "${unknown_in_seeds[$output]:-}" ]; then
      caught="$caught $output"
    fi
  done < <(unknown_counts "$log")
  if [ "$rc" -gt 0 ] && [ "$rc" -ne 124 ] && [ -n "$caught" ]; then
    echo "xprop: run without rst_core_n fails on${caught}, as required ($seconds s)"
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
