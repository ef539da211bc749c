#!/bin/bash
# Usage: scripts/eco_trial.sh [BASE_WORK] [OUT]
# The ECO trial on a routed lane: stage, the wire and DRC checks and their fail tests
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
base_work=${1:-$root/build/lane/main}
out=${2:-$root/build/eco/trial}
changes=$root/tests/eco/trial_1_3.eco
mkdir -p "$out"
out=$(cd "$out" && pwd)

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "eco-trial: $1 failed (exit $2)"
  fi
}

"$root/scripts/eco.sh" "$base_work" "$changes" "$out/lane" 2>&1 | tee "$out/stage.log"
record stage ${PIPESTATUS[0]}

if [ -f "$out/lane/results/asap7/rfib_lane/eco/6_final.odb" ]; then
  "$root/tests/eco_wire_fails.sh" "$changes" "$base_work" "$out/lane" "$out/fail/wire" 2>&1 | tee "$out/fail_wire.log"
  record wire_fails ${PIPESTATUS[0]}
  "$root/tests/eco_drc_fails.sh" "$out/lane" "$out/fail/drc" 2>&1 | tee "$out/fail_drc.log"
  record drc_fails ${PIPESTATUS[0]}
else
  record "fail tests on the ECO'd lane" 1
fi

echo "eco-trial: $passed passed, $failed failed"
[ $failed -eq 0 ]
