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

# Edit a copy of the floorplan with the Tcl given on stdin, then check the copy.
edit_check() {
  { echo "read_db $odb"; echo "set block [ord::get_db_block]"; cat; echo "write_db $scratch/edited.odb"; } \
    > "$scratch/edit.tcl"
  openroad -no_init -no_splash -exit "$scratch/edit.tcl" > "$scratch/edit.log" 2>&1
  run_check "$scratch/edited.odb" "flow/$design.mk"
}

# Turn an instance in place, keeping its lower left corner.
turn() {
  cat <<TCL
set inst [\$block findInst $1]
set box [\$inst getBBox]
set x [\$box xMin]
set y [\$box yMin]
\$inst setPlacementStatus PLACED
\$inst setOrient $2
\$inst setLocation \$x \$y
TCL
}

# BAD SETTING
# The lane routes to M6 and the top to M7: one layer more is wrong for either.
wrong_layer=$([ "$design" = lsa ] && echo M8 || echo M7)
sed -e "s/^MAX_ROUTING_LAYER.*/MAX_ROUTING_LAYER := $wrong_layer/" "flow/$design.mk" > "$scratch/settings.mk"
run_check "$odb" "$scratch/settings.mk"
expect fail "setting MAX_ROUTING_LAYER" $?

case $design in
  lsa_lane)
    # BAD ORIENTATION
    # The first accumulator file turned to R0 puts its pins against the west core edge.
    turn u_acc0.u_macro R0 | edit_check
    expect fail "pins face logic u_acc0.u_macro" $?
    ;;
  lsa)
    # BAD ORIENTATION
    # A north lane in R0 turns its pins away from the spine.
    turn u_lane3 R0 | edit_check
    expect fail "lane pins face the spine u_lane3" $?

    # WIDE SPINE
    # The south lanes 1 um lower leave a spine of about 12.9 um.
    edit_check <<'TCL'
foreach index {0 2 4 6} {
  set inst [$block findInst u_lane$index]
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr { [$box yMin] - 1000 }]
}
TCL
    expect fail "spine width" $?

    # PIN ORDER
    # clk_core moved to the east end of the north edge, past the APB group.
    edit_check <<'TCL'
set die [$block getDieArea]
set top [expr { [$die yMax] / double([$block getDefUnits]) }]
set east [expr { round([$die xMax] / double([$block getDefUnits]) - 0.1) }]
place_pin -pin_name clk_core -layer M5 -location [list $east $top] -pin_size {0.024 0.192} \
  -force_to_die_boundary
TCL
    expect fail "pin order on the north edge" $?
    ;;
esac

exit $failures
