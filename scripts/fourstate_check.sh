#!/usr/bin/env bash
# usage: scripts/fourstate_check.sh [--no-clk-reset | --no-cfg-reset]
# Either option leaves that reset unasserted, and the check must then fail.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/fourstate
defines=()
case "${1:-}" in
  "") ;;
  --no-clk-reset)
    build=build/fourstate/no_clk_reset
    defines=(-DNO_CLK_RESET) ;;
  --no-cfg-reset)
    build=build/fourstate/no_cfg_reset
    defines=(-DNO_CFG_RESET) ;;
  *)
    echo "unknown option $1"
    exit 2 ;;
esac
mkdir -p "$build"

fail() {
  echo "$1"
  echo "FOURSTATE FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
kit_ram=${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$kit_ram" ] || fail "no SRAM model at $kit_ram (is FLOW_HOME set?)"

# Icarus rejects the model's $width checks, so the specify block is dropped from a
# copy. It holds only zero delays and timing checks.
ram=$build/fakeram_256x64.v
sed '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$ram"
grep -q "mem\[j\] <= 'x" "$ram" || fail "the SRAM model no longer corrupts on an unknown address"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"

# modules missing from design.json are looked up in rtl/
rm -f "$build/fourstate.vvp" "$build/sim.log"
iverilog -g2012 -s fourstate_tb -y rtl -Y .v "${defines[@]}" -o "$build/fourstate.vvp" \
  tests/fourstate_tb.v tests/icg_asap7.v "$ram" $files > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/fourstate.vvp" ]; then
  tail -20 "$build/compile.log"
  fail "iverilog failed with status $status"
fi

vvp -n "$build/fourstate.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v "^warning: ce_in=\|^FOURSTATE" "$build/sim.log" | tail -15
ram_warnings=$(grep -c "^warning: ce_in=" "$build/sim.log")
[ "$ram_warnings" -eq 0 ] || echo "$ram_warnings SRAM warnings of an unknown address or write enable (see $build/sim.log)"

if [ $status -ne 0 ]; then
  fail "vvp exited with status $status"
fi
if grep -q "^FOURSTATE FAIL" "$build/sim.log"; then
  fail "unknown outputs after reset"
fi
if ! grep -q "^FOURSTATE PASS" "$build/sim.log"; then
  fail "the simulation printed no verdict"
fi
echo "FOURSTATE PASS"
