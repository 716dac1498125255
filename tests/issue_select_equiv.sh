#!/usr/bin/env bash
# usage: tests/issue_select_equiv.sh [--bad-reset]
# --bad-reset proves a copy of peak_buffer whose issue_pick leaves reset on the wrong
# entry instead, and the proof must then fail with a counterexample.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/issue_select_equiv
reference=9690f3a
revised=ce6bc37
case "${1:-}" in
  "") run=proof ;;
  --bad-reset) run=bad_reset ;;
  *)
    echo "unknown option $1"
    exit 2 ;;
esac

fail() {
  echo "$1"
  echo "ISSUE SELECT EQUIV FAIL"
  exit 1
}

command -v sby > /dev/null || fail "sby is not on PATH"
command -v yices-smt2 > /dev/null || fail "yices-smt2 is not on PATH"
mkdir -p "$build"

# issue select before the change, as its own module
git show "$reference:rtl/peak_buffer.v" > "$build/peak_buffer_reference.v" 2> /dev/null \
  || fail "cannot read rtl/peak_buffer.v at $reference"
sed 's/^module peak_buffer /module peak_buffer_before /' "$build/peak_buffer_reference.v" > "$build/peak_buffer_before.v"
grep -q "^module peak_buffer_before " "$build/peak_buffer_before.v" || fail "no peak_buffer module at $reference"

# revised module, or its mutant
# The revision is taken as committed with the issue select change. The bank select copies
# that came after it have a proof of their own (tests/bank_select_equiv.sh), and the two
# proofs together reach the present RTL.
git show "$revised:rtl/peak_buffer.v" > "$build/peak_buffer_revised.v" 2> /dev/null \
  || fail "cannot read rtl/peak_buffer.v at $revised"
if [ "$run" = bad_reset ]; then
  sed "s/issue_pick <= {{(2\*PEAKS-1){1'b0}}, 1'b1};/issue_pick <= {1'b1, {(2*PEAKS-1){1'b0}}};/" \
    "$build/peak_buffer_revised.v" > "$build/peak_buffer_after.v"
  cmp -s "$build/peak_buffer_revised.v" "$build/peak_buffer_after.v" && fail "the mutant edit matched nothing"
else
  cp "$build/peak_buffer_revised.v" "$build/peak_buffer_after.v"
fi

rm -rf "${build:?}/$run"
timeout 280 sby -f -d "$build/$run" tests/issue_select_equiv.sby > "$build/$run.log" 2>&1
status=$?
grep "DONE" "$build/$run.log" | sed 's/^SBY *[0-9:]* //'
[ $status -eq 124 ] && fail "the proof timed out after 280 s"
verdict=$(awk 'NR == 1 {print $1}' "$build/$run/status" 2> /dev/null)

if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
  grep "failed assertion\|counterexample trace" "$build/$run.log" | sed 's/^SBY *[0-9:]* //' | head -5
  fail "the proof ended with status ${verdict:-none} (sby exit $status)"
fi
grep -q "successful proof by k-induction" "$build/$run.log" || fail "sby passed, but not by k-induction"
echo "ISSUE SELECT EQUIV PASS"
