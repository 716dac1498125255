#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

log=$BUILD_DIR/tests/check_place_bad_reset.log
mkdir -p "$(dirname "$log")"

if CHECK_AFTER_CONSTRAINTS=tests/cases/check_place/reset_unbounded.tcl \
  openroad -no_init -no_splash -exit flow/check_place.tcl > "$log" 2>&1; then
  echo "check_place passed with the reset pins' maximum delay removed"
  exit 1
fi
if ! grep -q "^FAIL  timing checks cover every endpoint.*u_reset_sync.stage_first" "$log"; then
  echo "check_place failed, but not on the reset synchronizer:"
  grep FAIL "$log" || tail -5 "$log"
  exit 1
fi
grep "^FAIL  timing checks" "$log"
echo "check_place rejects the reset synchronizers without their maximum delay"
