#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
for option in --no-clk-reset --no-cfg-reset; do
  output=$(scripts/fourstate_check.sh "$option")
  if [ $? -eq 0 ] || [ "$(tail -1 <<< "$output")" != "FOURSTATE FAIL" ]; then
    echo "fourstate_check.sh $option did not fail"
    status=1
  elif ! grep -q " unknown in [0-9]* cycles" <<< "$output"; then
    echo "fourstate_check.sh $option failed, but not on an unknown output:"
    tail -3 <<< "$output"
    status=1
  else
    echo "fourstate_check.sh $option: $(grep " unknown in " <<< "$output" | paste -sd ',' | sed 's/,/, /g')"
  fi
done
exit $status
