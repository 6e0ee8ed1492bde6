#!/usr/bin/env bash
set -u
design=$1
odb=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

run_check() {
  CHECK_STAGE=floorplan CHECK_ODB=$1 CHECK_SETTINGS=$2 DESIGN=$design \
    openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl > "$scratch/log" 2>&1
}

expect() {
  local wanted=$1 rule=$2 status=$3
  if [ "$wanted" = pass ] && [ "$status" = 0 ]; then
    echo "ok: $rule passes"
  elif [ "$wanted" = fail ] && [ "$status" != 0 ] && grep -q "^FAIL $rule" "$scratch/log"; then
    echo "ok: $rule fails: $(grep -m1 "^FAIL $rule" "$scratch/log")"
  else
    echo "NOT OK: expected $rule to $wanted (exit $status)"
    grep -E "^(FAIL|Error)" "$scratch/log"
    failures=$((failures + 1))
  fi
}

# GOOD FLOORPLAN
run_check "$odb" "flow/$design.mk"
expect pass "floorplan checks" $?

# BAD SETTING
sed -e 's/^MAX_ROUTING_LAYER.*/MAX_ROUTING_LAYER := M7/' "flow/$design.mk" > "$scratch/settings.mk"
run_check "$odb" "$scratch/settings.mk"
expect fail "setting MAX_ROUTING_LAYER" $?

# BAD ORIENTATION
# The first accumulator file turned to R0 puts its pins against the west core edge.
cat > "$scratch/turn.tcl" <<TCL
read_db $odb
set inst [[ord::get_db_block] findInst u_acc0.u_macro]
set box [\$inst getBBox]
set x [\$box xMin]
set y [\$box yMin]
\$inst setPlacementStatus PLACED
\$inst setOrient R0
\$inst setLocation \$x \$y
write_db $scratch/turned.odb
TCL
openroad -no_init -no_splash -exit "$scratch/turn.tcl" > "$scratch/turn.log" 2>&1
run_check "$scratch/turned.odb" "flow/$design.mk"
expect fail "pins face logic u_acc0.u_macro" $?

exit $failures
