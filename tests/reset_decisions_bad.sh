#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/reset_decisions
mkdir -p "$work"
clk_source="u_reset_sync.stage_second (rst_n)"
cfg_source="u_cfg_reset_sync.stage_second (cfg_rst_n)"
missing=0

# case, source, names that must read it
expect() {
  local title=$1 source=$2
  shift 2
  local found=() absent=()
  for name in "$@"; do
    if grep -qF -- "$name: reads $source" "$report"; then
      found+=("$name")
    else
      absent+=("$name")
    fi
  done
  grep -q "^$title, .*: FAIL" "$report" || absent+=("its FAIL line")
  echo "$title at PEAKS = $peaks, named: ${found[*]:-none}"
  if [ ${#absent[@]} -gt 0 ]; then
    echo "$title at PEAKS = $peaks, not named: ${absent[*]}"
    missing=1
  fi
}

for design in design.json designs/echo_validator_full.json; do
  report=$work/$(basename "$design" .json)_before_mend.out
  tests/reset_decisions.py --design "$design" --reset-sync tests/cases/reset_sync_before_mend.v > "$report"
  status=$?
  grep -v ": reads " "$report"
  echo "$(grep -c ": reads " "$report") sinks read an asynchronously asserted source (all in $report)"
  if [ $status -eq 0 ] || [ "$(tail -1 "$report")" != "RESET DECISIONS FAIL" ]; then
    echo "$design: the check did not fail the asynchronously cleared synchronizer"
    exit 1
  fi
  peaks=$(sed -nE '1s/.*PEAKS = ([0-9]+).*/\1/p' "$report")

  gate=$(grep "^u_register_port\.[^ ]* enable: reads " "$report" | grep -F "$clk_source" | head -1 | cut -d' ' -f1)
  expect "case 1" "$clk_source" u_register_port.access_live u_register_port.control_hold \
    "u_register_port.channel["{0..3}"].channel_gain" "u_register_port.channel["{0..3}"].channel_offset" \
    "${gate:-a register port gate} enable"
  expect "case 2" "$cfg_source" u_register_port.reg_ack u_register_port.reg_rdata
  expect "case 3" "$clk_source" u_record_output.rec_valid u_record_output.rec_data
  for pin in rst_n cfg_rst_n; do
    grep -q "^$pin: 0 registered decisions, not one$" "$report" || { echo "$pin is not named as lacking its decision"; missing=1; }
  done
done

[ $missing -eq 0 ] && echo "the asynchronously cleared synchronizer fails, with all three cases named at both PEAKS"
exit $missing
