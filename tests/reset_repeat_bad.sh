#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rule="less than the 5 clk cycles"
status=0

fail() {
  echo "$1"
  status=1
}

for config in echo_validator echo_validator_full; do
  out=build/reset_repeat/$config
  rm -rf "$out"
  mkdir -p "$out"

  # the bench as the sign-off command builds it; its runs are judged by make bench
  signoff run "signoff/$config.toml" --only lock,design,bench --out "$out/signoff" -j "${SIGNOFF_JOBS:-2}" \
    > "$out/signoff.log" 2>&1
  template="$out/signoff/bench/run.test=reset_both.log.cmd"
  if [ ! -f "$template" ]; then
    tail -5 "$out/signoff.log"
    fail "$config: the bench was not built (no $template)"
    continue
  fi

  for test in reset_repeat reset_repeat_short; do
    command=$(sed "s/ +test=reset_both / +test=$test /" "$template")
    if ! grep -q " +test=$test " <<< "$command"; then
      fail "$config: no +test=reset_both in $template"
      continue
    fi
    bash -c "$command" > "$out/$test.log" 2>&1
    verdict=$(grep -m1 "^BENCH \(PASS\|FAIL\)" "$out/$test.log")
    case $test in
      reset_repeat)
        if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$out/$test.log"; then
          tail -5 "$out/$test.log"
          fail "$config: $test did not pass"
        else
          echo "$config: $test passed, $(grep "held by rst_n" "$out/$test.log")"
        fi ;;
      reset_repeat_short)
        if [[ "$verdict" != "BENCH FAIL"* ]]; then
          tail -5 "$out/$test.log"
          fail "$config: $test did not fail"
        elif [[ "$verdict" != *"$rule"* ]]; then
          fail "$config: $test failed, but not on the rule: $verdict"
        else
          echo "$config: $test: $verdict"
        fi ;;
    esac
  done
done

[ $status -eq 0 ] && echo "reset_repeat passes and reset_repeat_short fails on the rule, in both configurations"
exit $status
