#!/usr/bin/env bash
# Each broken copy of the chain report must fail scripts/check_scan_chains.py.
set -uo pipefail
cd "$(dirname "$0")/.."

reports=${CHAIN_REPORTS:-build/flow/reports}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/check_scan_chains.py "$reports/scan_chains.rpt" "$reports/scan_chain_order.txt" > /dev/null \
  || { echo "the check fails on the stitched chains themselves"; exit 1; }

# chain 0 two flops longer than chain 1
awk '$1 == "0" && $2 == "clk" { $3 += 2 } { print }' "$reports/scan_chains.rpt" > "$work/unbalanced.rpt"
# chain 7 ending on a synchronizer's first stage
awk '$1 == "7" { $6 = "u_register_port.u_ack_sync.stage_first$_DFF_P_" } { print }' "$reports/scan_chains.rpt" > "$work/sync_end.rpt"
# one flop on two chains
awk 'NR == 1 { first = $3 } NR == 2 { $3 = first } { print }' "$reports/scan_chain_order.txt" > "$work/twice.txt"

status=0
for case in unbalanced sync_end; do
  if python3 scripts/check_scan_chains.py "$work/$case.rpt" "$reports/scan_chain_order.txt" > "$work/$case.log"; then
    echo "check_scan_chains.py passed the $case report"
    status=1
  else
    echo "$case: failed as it should ($(head -1 "$work/$case.log"))"
  fi
done
if python3 scripts/check_scan_chains.py "$reports/scan_chains.rpt" "$work/twice.txt" > "$work/twice.log"; then
  echo "check_scan_chains.py passed a flop on two chain positions"
  status=1
else
  echo "twice: failed as it should ($(head -1 "$work/twice.log"))"
fi
exit $status
