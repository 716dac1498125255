#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# a placement blockage keeps the fillers off six sites of a row
work=$BUILD_DIR/tests/fill_blocked
rm -rf "$work"
mkdir -p "$work"
make --no-print-directory script SCRIPT=tests/cases/fill_blocked.tcl BUILD_DIR="$work" THREADS=1 \
  > "$work/case.log" 2>&1

if make --no-print-directory script SCRIPT=flow/fill.tcl BUILD_DIR="$work" THREADS=1 \
  > "$work/fill.log" 2>&1; then
  echo "fill.tcl passed a row with a blocked gap"
  exit 1
fi
if ! grep -q "row sites left unfilled" "$work/fill.log"; then
  echo "fill.tcl failed, but not on the unfilled sites:"
  tail -5 "$work/fill.log"
  exit 1
fi
grep -o "[0-9]* row sites left unfilled.*" "$work/fill.log" | head -1
echo "fill.tcl rejects a row that is not filled"
