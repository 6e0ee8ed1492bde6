#!/usr/bin/env bash
set -u
design=$1
pdn_odb=$2
sdc_dir=$3
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

place() {
  local case_dir=$scratch/$1
  make -s openroad SCRIPT=flow/place.tcl DESIGN="$design" BUILD_DIR="$case_dir" \
    REPORT_DIR="$case_dir/reports" SDC_DIR="$2" > "$case_dir/log" 2>&1
}

expect_failure() {
  local name=$1 message=$2 status=$3
  if [ "$status" != 0 ] && grep -q "$message" "$scratch/$name/log"; then
    echo "ok: $name stops: $(grep -m1 "$message" "$scratch/$name/log")"
  else
    echo "NOT OK: $name (exit $status) did not stop with '$message'"
    tail -n 3 "$scratch/$name/log"
    failures=$((failures + 1))
  fi
}

prepare() {
  mkdir -p "$scratch/$1/reports" "$scratch/$1/sdc"
  cp "$pdn_odb" "$scratch/$1/3_pdn.odb"
  cp "$sdc_dir"/*.sdc "$scratch/$1/sdc/"
}

edit_odb() {
  cat > "$scratch/$1/edit.tcl"
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$scratch/$1/3_pdn.odb" "$scratch/$1/edit.tcl" \
    "$scratch/$1/3_pdn.odb" > "$scratch/$1/run.tcl"
  openroad -no_init -no_splash -exit "$scratch/$1/run.tcl" > "$scratch/$1/edit.log" 2>&1
}

# CONSTRAINT THAT MATCHES NOTHING
prepare unmatched
echo 'set_false_path -to [get_ports no_such_port]' >> "$scratch/unmatched/sdc/lsa_lane.sdc"
place unmatched "$scratch/unmatched/sdc"
expect_failure unmatched "warnings in the constraints" $?

# UNCONSTRAINED ENDPOINT
prepare unconstrained
sed -i 's/ rd_valid}\]/}]/' "$scratch/unconstrained/sdc/lsa_lane.sdc"
place unconstrained "$scratch/unconstrained/sdc"
expect_failure unconstrained "unconstrained endpoint" $?

# OVERLAPPING MACROS
prepare overlap
edit_odb overlap <<'TCL'
set block [ord::get_db_block]
set cal0 [$block findInst u_cal0.u_macro]
set cal1 [$block findInst u_cal1.u_macro]
$cal1 setPlacementStatus PLACED
$cal1 setLocation [[$cal0 getBBox] xMin] [expr { [[$cal0 getBBox] yMin] + 1000 }]
$cal1 setPlacementStatus FIRM
TCL
place overlap "$scratch/overlap/sdc"
expect_failure overlap "overlap" $?

# UNCONNECTED SUPPLY
prepare supply
edit_odb supply <<'TCL'
set block [ord::get_db_block]
foreach rule [$block getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}
[[$block findInst u_fifo.u_macro] findITerm VDD] disconnect
TCL
place supply "$scratch/supply/sdc"
expect_failure supply "is unconnected" $?

exit $failures
