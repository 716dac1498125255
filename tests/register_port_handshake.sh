#!/usr/bin/env bash
# usage: tests/register_port_handshake.sh [--before-mend]
# --before-mend proves the register port as it stood before the reset mend
# (tests/cases/register_port_before_mend.v), and the proof must then fail with a counterexample.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/register_port_checks
case "${1:-}" in
  "") run=proof ;;
  --before-mend) run=before_mend ;;
  *)
    echo "unknown option $1"
    exit 2 ;;
esac

fail() {
  echo "$1"
  echo "REGISTER PORT HANDSHAKE FAIL"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$build"

# one sby task, one solver process at a time
prove() {
  rm -rf "${build:?}/handshake_$1"
  timeout 280 sby -j 1 -f -d "$build/handshake_$1" tests/register_port_handshake.sby "$1" > "$build/handshake_$1.log" 2>&1
  status=$?
  grep "DONE" "$build/handshake_$1.log" | sed 's/^SBY *[0-9:]* //'
  [ $status -eq 124 ] && fail "sby task $1 timed out after 280 s"
  verdict=$(awk 'NR == 1 {print $1}' "$build/handshake_$1/status" 2> /dev/null)
}

summary() {
  grep "summary: *\(failed assertion\|counterexample\|reached\|successful\)" "$build/handshake_$1.log" | sed 's/^.*summary: *//'
}

prove "$run"

if [ "$run" = before_mend ]; then
  summary "$run"
  [ "$verdict" = FAIL ] || fail "the proof on the port before the mend ended with status ${verdict:-none} (sby exit $status)"
  trace=$(summary "$run" | awk '/^counterexample trace/ {trace = $NF} /failed assertion .*perform_stable/ {print trace; exit}')
  [ -n "$trace" ] && python3 tests/register_port_trace.py "$trace"
  fail "the qualified data changed while the clk side could still perform from them"
fi

if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
  summary "$run" | head -6
  fail "the proof ended with status ${verdict:-none} (sby exit $status)"
fi
grep -q "successful proof by k-induction" "$build/handshake_$run.log" || fail "sby passed, but not by k-induction"
induction=$(grep -o "Trying induction in step [0-9]*" "$build/handshake_$run/engine_0/logfile_induction.txt" | tail -1 | grep -o "[0-9]*$")
depth=$(awk '/^proof: depth/ {print $3}' tests/register_port_handshake.sby)
[ -n "$induction" ] && [ -n "$depth" ] || fail "the induction length cannot be read from the sby log"
window=$((depth - induction))
echo "proof by k-induction, closed with a window of $window steps ($((window / 2)).$((window % 2 * 5)) ns), base case to $depth steps"

# the proof must not pass for want of reachable accesses
prove reach
if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
  summary reach
  fail "a cover statement was not reached (sby exit $status, status ${verdict:-none})"
fi
summary reach | grep "reached cover"
echo "REGISTER PORT HANDSHAKE PASS"
