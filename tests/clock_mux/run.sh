#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock_mux
out=${TEST_BUILD:-}
seed=1
filelist=""
netlist=""
netlist_lanes=""
clock_to_output=""
sdf=""
sdf_corner=""
bad_mux=1
defines=()
plusargs=()

usage() {
  echo "usage: $0 [--seed N] [--filelist FILE | --netlist FILE [--netlist-lanes LIST] [--clock-to-output PS]"
  echo "       [--sdf FILE --sdf-corner NAME]] [--define NAME=VALUE]... [--no-bad-mux] [+plusarg]..."
  echo "  --filelist FILE  design files, one a line, relative to the repository or absolute,"
  echo "                   \${FLOW_HOME} is expanded (default: the RTL)"
  echo "  --netlist FILE   lane netlist from write_verilog, simulated in every lane of the top"
  echo "                   RTL with the kit cell models (build folder build/clock_mux_gate)"
  echo "  --netlist-lanes LIST  lanes that take the netlist, e.g. 0 or 0,5 (default all, the rest RTL)"
  echo "  --clock-to-output PS  delay on the netlist's register outputs (default 10)"
  echo "  --sdf FILE       SDF of the netlist from tests/clock_mux/write_sdf.tcl, annotated on every"
  echo "                   netlist lane, with the mean clock arrivals in FILE's .arrival beside it"
  echo "  --sdf-corner NAME  ss (maximum values of the SDF) or ff (minimum values)"
  echo "  --no-bad-mux     skip the monitor self-check with the combinational mux"
}

while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --filelist) filelist=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --netlist-lanes) netlist_lanes=$2; shift 2 ;;
    --clock-to-output) clock_to_output=$2; shift 2 ;;
    --sdf) sdf=$2; shift 2 ;;
    --sdf-corner) sdf_corner=$2; shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    --no-bad-mux) bad_mux=0; shift ;;
    +*) plusargs+=("$1"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
if [ -n "$netlist" ] && [ -n "$filelist" ]; then
  usage
  exit 2
fi
if [ -n "$sdf" ] && { [ -z "$netlist" ] || [ -z "$sdf_corner" ]; }; then
  usage
  exit 2
fi
if [ -n "$netlist" ] && [ -e "$netlist" ]; then
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
if [ -n "$sdf" ] && [ -e "$sdf" ]; then
  sdf=$(cd "$(dirname "$sdf")" && pwd)/$(basename "$sdf")
fi

cd "$root" || exit 2

read_filelist() {
  local line
  while read -r line; do
    case $line in ''|'#'*) continue ;; esac
    echo "${line//'${FLOW_HOME}'/${FLOW_HOME:-}}"
  done < "$1"
}

# NETLIST FILELISTS
# The generator writes the kit aliases, the lane clock probe, a lane module that holds either
# the netlist or the RTL, and a copy of the netlist with a plain select in place of the lane
# clock join for the self-check.
bad_filelist=""
run_limit=1800
vvp_prefix=()
compile_options=()
if [ -n "$netlist" ]; then
  out=${out:-$root/build/clock_mux_gate}
  mkdir -p "$out"
  generator=(python3 "$here/gate_filelist.py" --netlist "$netlist" --out "$out")
  if [ -n "$netlist_lanes" ]; then
    generator+=(--lanes "$netlist_lanes")
  fi
  if [ -n "$clock_to_output" ]; then
    generator+=(--clock-to-output "$clock_to_output")
  fi
  if [ -n "$sdf" ]; then
    generator+=(--sdf "$sdf" --sdf-corner "$sdf_corner")
    compile_options=(-gspecify -ginterconnect)
  fi
  if ! "${generator[@]}"; then
    echo "clock_mux: FAIL, no filelist for $netlist"
    exit 1
  fi
  filelist=$out/good.f
  bad_filelist=$out/bad.f
  run_limit=21600
  # Line buffering keeps the log of a run of hours readable, also after a time-out.
  vvp_prefix=(stdbuf -oL)
fi
out=${out:-$root/build/tests/clock_mux}
mkdir -p "$out"

# DESIGN FILES
design=()
if [ -n "$filelist" ]; then
  mapfile -t design < <(read_filelist "$filelist")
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
if ! iverilog -g2012 "${compile_options[@]}" -s clock_mux_tb "${defines[@]}" -o "$out/good.vvp" "${design[@]}" "${bench[@]}" \
    > "$out/good_compile.log" 2>&1; then
  cat "$out/good_compile.log"
  echo "clock_mux: FAIL, compile error"
  exit 1
fi
start=$(date +%s)
timeout $run_limit "${vvp_prefix[@]}" vvp -n "$out/good.vvp" +seed="$seed" "${plusargs[@]}" > "$out/good.log" 2>&1
rc=$?
grep -E '^(clock_mux|CLOCK MUX|ERROR|MONITOR)' "$out/good.log" | head -60
if [ -n "$sdf" ]; then
  echo "clock_mux: $(grep -c '^SDF ERROR' "$out/good.log") SDF errors, $(grep -c '^SDF WARNING' "$out/good.log") SDF warnings"
fi
if [ $rc -ne 0 ] || ! grep -q '^CLOCK MUX PASS' "$out/good.log"; then
  echo "clock_mux: FAIL, run exit code $rc, log $out/good.log"
  status=1
fi
echo "clock_mux: run took $(( $(date +%s) - start )) s"

# MONITOR SELF-CHECK
# The bench with the lane clock mux replaced by a plain select must stop on a short pulse. The
# lanes stay disabled in this run, since only the switches matter.
if [ $bad_mux -eq 1 ]; then
  bad_design=()
  replaced=0
  if [ -n "$bad_filelist" ]; then
    mapfile -t bad_design < <(read_filelist "$bad_filelist")
    replaced=1
  else
    wrapper=$here/bad_clock_mux.sv
    module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$wrapper" | head -1)
    missing="no design file $module.sv for the bad mux to replace"
    for file in "${design[@]}"; do
      if [ "$(basename "$file")" = "$module.sv" ]; then
        bad_design+=("$wrapper")
        replaced=1
      else
        bad_design+=("$file")
      fi
    done
  fi
  if [ $replaced -ne 1 ]; then
    echo "clock_mux: FAIL, $missing"
    status=1
  elif ! iverilog -g2012 "${compile_options[@]}" -s clock_mux_tb "${defines[@]}" -o "$out/bad.vvp" "${bad_design[@]}" "${bench[@]}" \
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
