#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# a blockage on every routing layer lies between two inverters that drive each other, so
# both nets must cross it
work=$BUILD_DIR/tests/route_blocked
rm -rf "$work"
mkdir -p "$work"
make --no-print-directory script SCRIPT=tests/cases/route_blocked.tcl BUILD_DIR="$work" THREADS=1 \
  > "$work/case.log" 2>&1

# The case has no clock tree, so no clock net loses a rule (flow/detail_route.mk).
if make --no-print-directory script SCRIPT=flow/detail_route.tcl BUILD_DIR="$work" THREADS=1 \
  DETAILED_ROUTE_END_ITERATION=3 PLAIN_CLOCK_NETS=none \
  > "$work/route.log" 2>&1; then
  echo "detail_route.tcl passed a block whose nets cross a blockage"
  exit 1
fi
if ! grep -q "violations remain after detailed routing" "$work/route.log"; then
  echo "detail_route.tcl failed, but not on the remaining violations:"
  tail -5 "$work/route.log"
  exit 1
fi
grep "^detailed route: " "$work/route.log"
echo "detail_route.tcl rejects a block with violations left"
