#!/usr/bin/env bash
# the twelve bench runs in poppy, four-state, then the reset runs from random start states, and the
# tests that BENCH_EXTRA names
set -u
out=${1:-build/simulator}
mkdir -p "$out"
status="$out/status.txt"
: > "$status"

run() {
  local name=$1
  shift
  timeout 900 poppy sim -f "${BENCH_FILES:-tb/weevil_tb.f}" --top weevil_tb "$@" +period_ns=0.952 > "$out/$name.log" 2>&1
  local code=$?
  local last
  last=$(grep -v -i warning "$out/$name.log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "pass $name" >> "$status"
  else
    echo "fail $name (exit $code, last line: $last)" >> "$status"
  fi
}

run workload --seed 1 +test=workload &
run random1 --seed 1 +test=random +seed=1 &
run random2 --seed 2 +test=random +seed=2 &
run review --seed 1 +test=review &
wait
run malformed --seed 1 +test=malformed &
run ahb --seed 1 +test=ahb &
run backpressure --seed 1 +test=backpressure &
run core_reset --seed 1 +test=core_reset &
wait
run fabric_reset --seed 1 +test=fabric_reset &
run reset_min --seed 1 +test=reset_min &
run reload --seed 1 +test=reload &
run crossing --seed 1 +test=crossing &
wait
for start in 1 2 3; do
  run core_reset_random$start --seed $start --two-state=random:$start --two-state-module weevil +test=core_reset &
  run fabric_reset_random$start --seed $start --two-state=random:$start --two-state-module weevil +test=fabric_reset &
  run reset_min_random$start --seed $start --two-state=random:$start --two-state-module weevil +test=reset_min &
  wait
done

# further tests of a patched bench, each plain and from three random start states
expected=21
for test in ${BENCH_EXTRA:-}; do
  run $test --seed 1 +test=$test &
  for start in 1 2 3; do
    run ${test}_random$start --seed $start --two-state=random:$start --two-state-module weevil +test=$test &
  done
  wait
  expected=$((expected + 4))
done

sort "$status"
passed=$(grep -c '^pass' "$status")
failed=$(grep -c '^fail' "$status")
echo "simulator: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq $expected ]
