#!/usr/bin/env bash
# usage: scripts/scan_shift_check.sh
# SCAN_ODB is the stitched database (default build/flow/3_5_scan_chains.odb) and SCAN_REPORT
# its chain report (default reports/scan_chains.rpt beside it). SCAN_NETLIST, if set, is
# simulated in place of the netlist written from SCAN_ODB. SCAN_WORK is the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${SCAN_ODB:-build/flow/3_5_scan_chains.odb}
report=${SCAN_REPORT:-$(dirname "$odb")/reports/scan_chains.rpt}
build=${SCAN_WORK:-build/scan_shift}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog
[ -d "$kit/stdcell" ] || fail "no cell models under $kit/stdcell (is FLOW_HOME set?)"
[ -f "$kit/fakeram_256x64.v" ] || fail "no SRAM model at $kit/fakeram_256x64.v"

# chain lengths
[ -f "$report" ] || fail "no chain report at $report"
lengths=$(awk '
  $1 ~ /^[0-9]+$/ && $2 ~ /^(clk|cfg_clk)$/ && $3 ~ /^[0-9]+$/ {
    if (($1 == 7) != ($2 == "cfg_clk") || $1 in seen) { bad = 1 }
    seen[$1] = 1
    printf "+length%s=%s ", $1, $3
    total += $3
    count++
  }
  END {
    if (bad || count != 8) { exit 1 }
    printf "%d\n", total
  }' "$report") || fail "the chain report $report does not list chains 0 to 6 on clk and 7 on cfg_clk"
total=${lengths##* }
plusargs=${lengths% *}

# netlist
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
  [ -s "$netlist" ] || fail "no netlist at $netlist"
else
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  [ -f "$odb" ] || fail "no database at $odb"
  netlist=$build/netlist.v
  rm -f "$netlist"
  echo "read_db $odb" > "$build/write_netlist.tcl"
  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist" >> "$build/write_netlist.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -5 "$build/write_netlist.log"; fail "openroad could not write the netlist"; }
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
fi
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist")
[ "$flops" -eq "$total" ] || fail "the netlist holds $flops scan flops, the chain report $total"

# cell models
# The kit has RVT models only, and the other flavours differ in timing alone, so run-time
# copies take their names. The kit's flops switch in zero time, which lets a flop behind a
# longer clock path take its neighbour's new value (eight clock buffers are enough), so the
# copies give every flop output 10 ps.
models=$build/models
rm -rf "$models"
mkdir -p "$models"
sources=("$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "no cell models at $file"
  for vt in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$models/$(basename "$file" .v)_$vt.v"
  done
done
sed -i -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' "$models"/asap7sc7p5t_SEQ_*.v
grep -q "buf #0.01 (QN, " "$models/$(basename "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_*.v .v)_L.v" \
  || fail "the flop models no longer have the output buffer that gets the delay"

# Icarus rejects the SRAM model's $width checks, so the specify block, which holds only
# zero delays and timing checks, is dropped from a copy.
sed '/^ *specify/,/^ *endspecify/d' "$kit/fakeram_256x64.v" > "$models/fakeram_256x64.v"

rm -f "$build/scan_shift.vvp" "$build/sim.log"
iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" tests/scan_shift_tb.v "$netlist" \
  "$models"/*.v > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/scan_shift.vvp" ]; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | tail -20
  fail "iverilog failed with status $status"
fi

start=$(date +%s)
timeout 900 vvp -n "$build/scan_shift.vvp" $plusargs > "$build/sim.log" 2>&1
status=$?
echo "simulated $flops scan flops in $(( $(date +%s) - start )) s"
grep -E "^chain [0-9]+ |^SCAN SHIFT FAIL" "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -q "^SCAN SHIFT FAIL" "$build/sim.log" && fail "the shift failed"
[ "$(grep -cE '^chain [0-7] .*: PASS$' "$build/sim.log")" -eq 8 ] || fail "fewer than eight chains passed"
grep -q "^SCAN SHIFT PASS" "$build/sim.log" || fail "the simulation printed no verdict"
echo "SCAN SHIFT PASS"
