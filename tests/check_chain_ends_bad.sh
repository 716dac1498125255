#!/usr/bin/env bash
# A copy of the stitched database whose chain 0 starts on a gated flop must fail
# scripts/check_chain_ends.tcl, naming that flop's clock gate.
set -uo pipefail
cd "$(dirname "$0")/.."

good=${CHECK_ODB:?}
scratch=${BUILD_DIR:?}/tests/chain_ends
rm -rf "$scratch"
mkdir -p "$scratch"

CHECK_ODB=$good openroad -no_init -no_splash -exit scripts/check_chain_ends.tcl > "$scratch/good.log" 2>&1
grep -q "^CHAIN ENDS PASS" "$scratch/good.log" || { echo "the check fails on the database itself"; exit 1; }

# scan_in[0] moved onto the SI pin of the first flop behind u_register_port.u_doppler_gate,
# whose own scan input goes to the flop that chain 0 started with
openroad -no_init -no_splash -exit <(cat <<TCL
read_db $good
set block [ord::get_db_block]
set gated ""
foreach inst [\$block getInsts] {
  if {[string match {u_register_port.doppler_min*} [\$inst getName]] && [\$inst findITerm SI] ne "NULL"} {
    set gated \$inst
    break
  }
}
if {\$gated eq ""} {
  puts "no scan flop of u_register_port.doppler_min"
  exit 1
}
set port_net [[\$block findBTerm "scan_in\[0\]"] getNet]
set first ""
foreach pin [\$port_net getITerms] {
  if {[\$pin isInputSignal]} {
    set first [\$pin getInst]
  }
}
set gated_net [[\$gated findITerm SI] getNet]
[\$gated findITerm SI] disconnect
[\$first findITerm SI] disconnect
[\$gated findITerm SI] connect \$port_net
[\$first findITerm SI] connect \$gated_net
write_db $scratch/gated_start.odb
TCL
) > "$scratch/make_bad.log" 2>&1 || { echo "could not write the bad database"; tail -5 "$scratch/make_bad.log"; exit 1; }

if CHECK_ODB=$scratch/gated_start.odb openroad -no_init -no_splash -exit scripts/check_chain_ends.tcl > "$scratch/bad.log" 2>&1; then
  echo "check_chain_ends.tcl passed a chain that starts on a gated flop"
  exit 1
fi
if ! grep -q "^FAIL  chain 0 first .* behind clock gate u_register_port.u_doppler_gate" "$scratch/bad.log"; then
  echo "check_chain_ends.tcl failed on the gated start without naming it:"
  grep "FAIL" "$scratch/bad.log"
  exit 1
fi
echo "gated start: failed as it should ($(grep '^FAIL' "$scratch/bad.log" | head -1))"
