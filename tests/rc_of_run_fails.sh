#!/bin/sh
# Usage: tests/rc_of_run_fails.sh OLD_BUILD GOOD_BUILD WORK_DIR
# stage_margins and wire_cap_check must refuse a run whose stage logs sourced
# another RC than this checkout's, and accept the RC of a run that used it.
set -u
old=${1:?usage: rc_of_run_fails.sh OLD_BUILD GOOD_BUILD WORK_DIR}
good=${2:?usage: rc_of_run_fails.sh OLD_BUILD GOOD_BUILD WORK_DIR}
work=${3:?usage: rc_of_run_fails.sh OLD_BUILD GOOD_BUILD WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
failed=0

# both scripts on the old run, lane and top
for level in rfib_lane rfib; do
  case $level in rfib_lane) folder=lane ;; *) folder=top ;; esac
  "$root/scripts/stage_margins.py" --design $level --flow-work "$old/$folder/main" \
    --work "$work/margins_$level" >"$work/margins_$level.log" 2>&1
  status=$?
  "$root/scripts/wire_cap_check.py" --routed "$old/$folder/main/results/asap7/$level/base/6_final.odb" \
    --work "$work/wire_cap_$level" >"$work/wire_cap_$level.log" 2>&1
  status="$status $?"
  for check in margins wire_cap; do
    grep '^FAIL' "$work/${check}_$level.log"
    if ! grep -q '^FAIL .*whose RC differs from this checkout' "$work/${check}_$level.log"; then
      echo "FAIL RC test: $check on $level of $old did not fail on the RC (exit $status)"
      failed=1
    fi
  done
done

# The good run is checked only as far as its RC, because timing it takes long
for level in rfib_lane rfib; do
  case $level in rfib_lane) folder=lane ;; *) folder=top ;; esac
  if ! (cd "$root/scripts" && python3 -c "import sys, rc_fit; rc_fit.run_rc_file(*sys.argv[1:4], ['5_1_grt'])" \
      $level "$good/$folder/main" "$work") ; then
    echo "FAIL RC test: the RC of $level in $good was refused"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS RC test: the RC of $old is refused at both levels, that of $good accepted"
