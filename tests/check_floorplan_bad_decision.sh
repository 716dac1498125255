#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

good=${CHECK_ODB:?}
bad=$BUILD_DIR/tests/bad_decision.odb
mkdir -p "$(dirname "$bad")"

# a second copy of the clk domain's reset synchronizer output stage
openroad -no_init -no_splash -exit <(cat <<TCL
read_db $good
set block [ord::get_db_block]
set original {}
foreach inst [\$block getInsts] {
  if {[string first u_reset_sync.stage_second [\$inst getName]] == 0} {
    set original \$inst
  }
}
if {\$original eq ""} {
  error "no u_reset_sync.stage_second in $good"
}
set copy [odb::dbInst_create \$block [\$original getMaster] u_reset_sync.stage_second_clone0]
[\$copy findITerm CLK] connect [[\$original findITerm CLK] getNet]
[\$copy findITerm D] connect [[\$original findITerm D] getNet]
write_db $bad
TCL
) > "$BUILD_DIR/tests/bad_decision.log" 2>&1

if CHECK_ODB=$bad openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$BUILD_DIR/tests/bad_decision_check.log" 2>&1; then
  echo "check_floorplan passed a design with two copies of u_reset_sync.stage_second"
  exit 1
fi
if ! grep -q "FAIL  reset decisions" "$BUILD_DIR/tests/bad_decision_check.log"; then
  echo "check_floorplan failed, but not on the copied stage:"
  grep FAIL "$BUILD_DIR/tests/bad_decision_check.log" || tail -5 "$BUILD_DIR/tests/bad_decision_check.log"
  exit 1
fi
grep "FAIL  reset decisions" "$BUILD_DIR/tests/bad_decision_check.log"
echo "check_floorplan rejects a copied reset synchronizer stage"
