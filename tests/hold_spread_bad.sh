#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

tsv=${SIGNOFF_TSV:?}
scratch=${BUILD_DIR:?}/tests/hold_spread
rm -rf "$scratch"
mkdir -p "$scratch"

# a slack row cut short, and an endpoint that the database does not have
{ grep -v "^slack	min	hold" "$tsv"; printf 'slack\tmin\thold\t0\n'; } > "$scratch/short_row.tsv"
{ grep -v "^slack	min	hold" "$tsv"; printf 'slack\tmin\thold\t0\t-0.001\tno_such_flop/D\tnone\n'; \
  grep "^slack	min	hold" "$tsv"; } > "$scratch/unknown_pin.tsv"

status=0
for bad in short_row unknown_pin; do
  SIGNOFF_TSV=$scratch/$bad.tsv openroad -no_init -no_splash -exit scripts/hold_spread.tcl > "$scratch/$bad.log" 2>&1
  if [ $? -eq 0 ] || ! grep -q "^FAIL" "$scratch/$bad.log"; then
    echo "hold spread passed the bad input $bad"
    status=1
  else
    echo "hold spread failed on $bad as it must: $(grep -m1 '^FAIL' "$scratch/$bad.log")"
  fi
done
exit $status
