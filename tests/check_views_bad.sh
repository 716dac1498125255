#!/usr/bin/env bash
# usage: tests/check_views_bad.sh [views folder], by default $BUILD_DIR/views;
# ODB names the database of those views, by default $BUILD_DIR/6_final.odb
set -euo pipefail
cd "$(dirname "$0")/.."

good=$(realpath "${1:-${BUILD_DIR:?}/views}")
tests=${BUILD_DIR:?}/tests
bad=$tests/views_missing_port
rm -rf "$bad"
mkdir -p "$bad"
for file in "$good"/*; do
  ln -s "$file" "$bad/"
done

# abstract without pt_out_data[5], model without rec_valid, shift view with the functional mode
rm "$bad/echo_validator.lef" "$bad/echo_validator_ss.lib" "$bad/echo_validator_shift.sdc"
cp "$good/echo_validator.sdc" "$bad/echo_validator_shift.sdc"
awk '$0 == "  PIN pt_out_data[5]" { skip = 1 } !skip { print } $0 == "  END pt_out_data[5]" { skip = 0 }' \
  "$good/echo_validator.lef" > "$bad/echo_validator.lef"
awk '$0 == "    pin(\"rec_valid\") {" { skip = 1 } !skip { print } skip && $0 == "    }" { skip = 0 }' \
  "$good/echo_validator_ss.lib" > "$bad/echo_validator_ss.lib"
if cmp -s "$good/echo_validator.lef" "$bad/echo_validator.lef" ||
   cmp -s "$good/echo_validator_ss.lib" "$bad/echo_validator_ss.lib"; then
  echo "the port could not be removed from the views"
  exit 1
fi

scripts/check_views.sh "$good" > "$tests/views_good_check.log" 2>&1 || true
for rule in "lef pins" "liberty ss pins" "sdc shift mode"; do
  if ! grep -qxF "PASS  $rule" "$tests/views_good_check.log"; then
    echo "check_views does not pass '$rule' on the views themselves:"
    grep -F "  $rule" "$tests/views_good_check.log" || tail -5 "$tests/views_good_check.log"
    exit 1
  fi
done

if scripts/check_views.sh "$bad" > "$tests/views_bad_check.log" 2>&1; then
  echo "check_views passed views without pt_out_data[5] and rec_valid, and a functional shift view"
  exit 1
fi
status=0
for expected in "FAIL  lef pins: pt_out_data[5] missing" "FAIL  liberty ss pins: rec_valid missing" \
    "FAIL  sdc shift mode"; do
  if ! grep -qF "$expected" "$tests/views_bad_check.log"; then
    echo "check_views failed, but without '$expected':"
    status=1
  fi
done
grep FAIL "$tests/views_bad_check.log"
if [ $status -ne 0 ]; then
  exit 1
fi
echo "check_views rejects views with a missing port and a shift view of the wrong mode"

# abstract against an RTL with one port more
project=$tests/project_extra_port
build=$tests/abstract_extra_port
rm -rf "$project" "$build"
mkdir -p "$project/rtl" "$build"
ln -s "$PWD/constraints" "$project/constraints"
sed 's/^\(    input clk,\)$/\1\n    input extra_port,/' rtl/echo_validator.v > "$project/rtl/echo_validator.v"
if ! grep -q "input extra_port," "$project/rtl/echo_validator.v"; then
  echo "the port could not be added to the RTL"
  exit 1
fi
ln -s "$(realpath "${ODB:-$BUILD_DIR/6_final.odb}")" "$build/6_final.odb"
if make --no-print-directory script SCRIPT=flow/write_abstract.tcl BUILD_DIR="$build" PROJECT_ROOT="$project" \
    THREADS="${THREADS:-2}" > "$tests/abstract_extra_port.log" 2>&1; then
  echo "write_abstract.tcl passed an abstract that lacks extra_port"
  exit 1
fi
if ! grep -qF "FAIL  LEF has 794 signal pins, RTL 795 port bits" "$tests/abstract_extra_port.log"; then
  echo "write_abstract.tcl failed, but not on the pin count:"
  tail -5 "$tests/abstract_extra_port.log"
  exit 1
fi
grep FAIL "$tests/abstract_extra_port.log"
echo "write_abstract.tcl rejects an abstract with a port missing"
