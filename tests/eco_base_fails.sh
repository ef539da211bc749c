#!/bin/bash
# Usage: tests/eco_base_fails.sh BASE_WORK ECO_WORK TEST_DIR [MOVED_CELL] [SWAPPED_SPARE]
# Check (a) must fail on a copy of the ECO'd level with one cell moved by one
# site, and on one with a spare swapped for another master.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
base_results=$(ls -d "$1"/results/*/*/base | head -1)
eco_results=$(ls -d "$2"/results/*/*/eco | head -1)
test_dir=$3
moved=${4:-spare_01_inv1}
swapped=${5:-spare_01_nand1}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
design=$(basename "$(dirname "$eco_results")")
platform=$(basename "$(dirname "$(dirname "$eco_results")")")
mkdir -p "$test_dir"
test_dir=$(cd "$test_dir" && pwd)

failed=0
for case in "move $moved" "swap $swapped"; do
  set -- $case
  kind=$1
  target=$2
  work=$test_dir/$kind
  results=$work/results/$platform/$design/eco
  rm -rf "$work"
  mkdir -p "$results" "$work/logs/$platform/$design/eco"

  # Bad copy, written and streamed as the flow does it
  BAD_IN=$eco_results/6_final.odb BAD_DEF=$results/6_final.def BAD_KIND=$kind BAD_TARGET=$target \
    openroad -threads 1 -no_init -no_splash -exit "$root/tests/eco/bad_copy.tcl" > "$work/bad_copy.log" 2>&1
  grep -E '^(moved|swapped)' "$work/bad_copy.log"
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="${ECO_CONFIG:-$root/flow/rfib_lane/config.mk}" \
    WORK_HOME="$work" FLOW_VARIANT=eco RFIB_KIT="${RFIB_KIT:-$root/build/kit}" ${ECO_MAKE_ARGS:-} \
    do-gds > "$work/gds.log" 2>&1
  if [ ! -f "$results/6_final.gds" ]; then
    echo "FAIL $kind test: the bad copy was not written, see $work"
    failed=1
    continue
  fi

  "${PYTHON_EXE:-/opt/eda/bin/python3}" "$root/scripts/eco_base_check.py" \
    "$base_results/6_final.gds" "$base_results/6_final.def" "$results/6_final.gds" "$results/6_final.def" \
    > "$work/check.log" 2>&1
  status=$?
  grep -E '^(FAIL|eco_base_check)' "$work/check.log"
  if [ $status -eq 0 ]; then
    echo "FAIL $kind test: check (a) passed the bad copy"
    failed=1
  elif ! grep -q "^FAIL instance $target" "$work/check.log" || ! grep -q '^FAIL layer' "$work/check.log"; then
    echo "FAIL $kind test: check (a) failed, but not on both the instance and its layers"
    failed=1
  else
    echo "PASS $kind test: check (a) fails on $target (exit $status)"
  fi
done
exit $failed
