#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

output=$(tests/register_port_resets.py tests/cases/register_port_before_mend.v)
status=$?
echo "$output"
if [ $status -eq 0 ] || [ "$(tail -1 <<< "$output")" != "REGISTER PORT RESETS FAIL" ]; then
  echo "the check did not fail the port before the mend"
  exit 1
fi

missing=0
for register in ack_level read_hold write_strobe write_address write_value; do
  grep -q "^$register: loaded by the performing decision, .* reads reset_n$" <<< "$output" \
    || { echo "$register is not named as reading reset_n"; missing=1; }
done
for register in address write write_data; do
  grep -q ": loaded by the performing decision and reads $register, which cfg_reset_n clears$" <<< "$output" \
    || { echo "$register is not named as cleared by cfg_reset_n"; missing=1; }
done
[ $missing -eq 0 ] && echo "the port before the mend fails, with every expected register named"
exit $missing
