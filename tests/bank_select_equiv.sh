#!/usr/bin/env bash
# usage: tests/bank_select_equiv.sh [--bad-load | --bad-reset]
# --bad-load proves a copy of peak_buffer whose last power_bank is loaded from the inverted
# write_pointer, --bad-reset one whose power_bank copies leave reset at 1, and the proof
# must then fail at both PEAKS values.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bank_select_equiv
reference=ce6bc37
intake_before=88e5f61
intake_mend=ac0ec0b
case "${1:-}" in
  "") run=proof ;;
  --bad-load) run=bad_load ;;
  --bad-reset) run=bad_reset ;;
  *)
    echo "unknown option $1"
    exit 2 ;;
esac

fail() {
  echo "$1"
  echo "BANK SELECT EQUIV FAIL"
  exit 1
}

command -v sby > /dev/null || fail "sby is not on PATH"
command -v yices-smt2 > /dev/null || fail "yices-smt2 is not on PATH"
mkdir -p "$build"

# single bank select before the change, as its own module
git show "$reference:rtl/peak_buffer.v" > "$build/peak_buffer_reference.v" 2> /dev/null \
  || fail "cannot read rtl/peak_buffer.v at $reference"
sed 's/^module peak_buffer /module peak_buffer_before /' "$build/peak_buffer_reference.v" > "$build/peak_buffer_before.v"
grep -q "^module peak_buffer_before " "$build/peak_buffer_before.v" || fail "no peak_buffer module at $reference"
grep -q "reg pair_bank;" "$build/peak_buffer_before.v" || fail "no pair_bank register at $reference"

# The reference also gets the discarded-set framing mend, which came after the copies and
# changes the intake's states and flags, so that the proof still reaches the present RTL.
command -v patch > /dev/null || fail "patch is not on PATH"
git diff "$intake_before" "$intake_mend" -- rtl/peak_buffer.v > "$build/intake_mend.patch" 2> /dev/null \
  || fail "cannot read the intake mend ($intake_before to $intake_mend)"
grep -q "INTAKE_STALE" "$build/intake_mend.patch" || fail "no intake mend between $intake_before and $intake_mend"
patch -s "$build/peak_buffer_before.v" "$build/intake_mend.patch" || fail "the intake mend does not apply to the reference"

# revised module, or its mutant
case "$run" in
  bad_load)
    sed "s/power_bank <= write_pointer;/power_bank <= (j == PEAKS - 1) ? ~write_pointer : write_pointer;/" \
      rtl/peak_buffer.v > "$build/peak_buffer_after.v" ;;
  bad_reset)
    sed "s/power_bank <= 1'b0;/power_bank <= 1'b1;/" rtl/peak_buffer.v > "$build/peak_buffer_after.v" ;;
  *)
    cp rtl/peak_buffer.v "$build/peak_buffer_after.v" ;;
esac
if [ "$run" != proof ]; then
  cmp -s rtl/peak_buffer.v "$build/peak_buffer_after.v" && fail "the mutant edit matched nothing"
fi

failed=0
for peaks in 13 20; do
  directory="$build/${run}_$peaks"
  rm -rf "${directory:?}"
  timeout 280 sby -f -d "$directory" tests/bank_select_equiv.sby "peaks$peaks" > "$directory.log" 2>&1
  status=$?
  grep "DONE" "$directory.log" | sed 's/^SBY *[0-9:]* //'

  verdict=$(awk 'NR == 1 {print $1}' "$directory/status" 2> /dev/null)
  if [ $status -eq 124 ]; then
    echo "PEAKS = $peaks: the proof timed out after 280 s"
    failed=1
  elif [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
    grep "failed assertion\|counterexample trace\|Assert failed" "$directory.log" | sed 's/^SBY *[0-9:]* //' | head -5
    echo "PEAKS = $peaks: the proof ended with status ${verdict:-none} (sby exit $status)"
    failed=1
  elif ! grep -q "successful proof by k-induction" "$directory.log"; then
    echo "PEAKS = $peaks: sby passed, but not by k-induction"
    failed=1
  else
    echo "PEAKS = $peaks: proven by k-induction"
  fi
done

[ $failed -eq 0 ] || fail "the bank select copies are not proven equal to pair_bank"
echo "BANK SELECT EQUIV PASS"
