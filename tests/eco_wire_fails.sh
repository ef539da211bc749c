#!/bin/bash
# Usage: tests/eco_wire_fails.sh CHANGES BASE_WORK ECO_WORK TEST_DIR [NET] [PORT]
# Check (b) must fail on a copy of the ECO'd level in which one net outside
# the change has an extra wire, and on one with a port moved by one track.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
changes=$1
base_results=$(ls -d "$2"/results/*/*/base | head -1)
eco_results=$(ls -d "$3"/results/*/*/eco | head -1)
test_dir=$4
net=${5:-_0000_}
port=${6:-rst_n}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$test_dir"

failed=0
for case in "wire $net" "pin $port"; do
  set -- $case
  kind=$1
  target=$2
  def=$test_dir/$kind.def
  rm -f "$def"
  BAD_IN=$eco_results/6_final.odb BAD_DEF=$def BAD_KIND=$kind BAD_TARGET=$target \
    openroad -threads 1 -no_init -no_splash -exit "$root/tests/eco/bad_copy.tcl" > "$test_dir/$kind.log" 2>&1
  grep -E '^(drew|moved)' "$test_dir/$kind.log"
  if [ ! -f "$def" ]; then
    echo "FAIL $kind test: the bad copy was not written, see $test_dir/$kind.log"
    failed=1
    continue
  fi

  python3 "$root/scripts/eco_wire_check.py" "$changes" "$base_results/6_final.def" "$def" \
    > "$test_dir/$kind.check.log" 2>&1
  status=$?
  grep -E '^(FAIL|eco_wire_check)' "$test_dir/$kind.check.log" | cut -c1-200
  if [ $kind = wire ]; then
    expected="^FAIL net $target: "
  else
    expected="^FAIL port $target differs"
  fi
  if [ $status -eq 0 ]; then
    echo "FAIL $kind test: check (b) passed the bad copy"
    failed=1
  elif ! grep -q "$expected" "$test_dir/$kind.check.log"; then
    echo "FAIL $kind test: check (b) failed, but not on $target"
    failed=1
  else
    echo "PASS $kind test: check (b) fails on $target (exit $status)"
  fi
done
exit $failed
