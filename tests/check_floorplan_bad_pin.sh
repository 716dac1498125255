#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

good=${CHECK_ODB:?}
bad=$BUILD_DIR/tests/bad_pin.odb
mkdir -p "$(dirname "$bad")"

openroad -no_init -no_splash -exit <(cat <<TCL
read_db $good
set pin [lindex [[[ord::get_db_block] findBTerm {pt_out_data[5]}] getBPins] 0]
set box [lindex [\$pin getBoxes] 0]
set x [expr {([\$box xMin] + [\$box xMax]) / 2}]
set y [expr {([\$box yMin] + [\$box yMax]) / 2 + 48}]
place_pin -pin_name {pt_out_data[5]} -layer M4 -location [list [ord::dbu_to_microns \$x] [ord::dbu_to_microns \$y]] \
  -pin_size {0.192 0.024} -force_to_die_boundary -placed_status
write_db $bad
TCL
) > "$BUILD_DIR/tests/bad_pin.log" 2>&1

if CHECK_ODB=$bad openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$BUILD_DIR/tests/bad_pin_check.log" 2>&1; then
  echo "check_floorplan passed a design with a moved pt_out_data[5]"
  exit 1
fi
if ! grep -q "FAIL  pass-through pin heights and order" "$BUILD_DIR/tests/bad_pin_check.log"; then
  echo "check_floorplan failed, but not on the moved pin:"
  grep FAIL "$BUILD_DIR/tests/bad_pin_check.log" || tail -5 "$BUILD_DIR/tests/bad_pin_check.log"
  exit 1
fi
grep "FAIL  pass-through" "$BUILD_DIR/tests/bad_pin_check.log"
echo "check_floorplan rejects a moved pass-through pin"
