#!/bin/bash
# Usage: tests/eco_drc_fails.sh ECO_WORK TEST_DIR [NET]
# The routing DRC of the ECO stage must fail on a copy of the ECO'd level in
# which a rerouted net overlaps a wire of a net outside the change.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
eco_results=$(ls -d "$1"/results/*/*/eco | head -1)
test_dir=$2
net=${3:-$(grep -v '^spare_' "$eco_results/merged_nets.txt" | head -1)}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$test_dir"
mkdir -p "$test_dir"
test_dir=$(cd "$test_dir" && pwd)

BAD_IN=$eco_results/6_final.odb BAD_DEF=$test_dir/short.def BAD_DB=$test_dir/short.odb BAD_KIND=short \
  BAD_TARGET=$net BAD_SKIP="$(tr '\n' ' ' < "$eco_results/merged_nets.txt")" \
  openroad -threads 1 -no_init -no_splash -exit "$root/tests/eco/bad_copy.tcl" > "$test_dir/bad_copy.log" 2>&1
grep '^drew' "$test_dir/bad_copy.log"
if [ ! -f "$test_dir/short.odb" ]; then
  echo "FAIL drc test: the bad copy was not written, see $test_dir/bad_copy.log"
  exit 1
fi

# Same window and base report as the stage's own run
ECO_STEP=drc ECO_WORK=$eco_results ECO_DRC_DB=$test_dir/short.odb ECO_DRC_REPORT=$test_dir/eco_drc.rpt \
  openroad -threads 4 -no_init -no_splash -exit "$root/flow/common/eco.tcl" > "$test_dir/drc.log" 2>&1
python3 "$root/scripts/eco_drc_check.py" "$eco_results/eco_drc_base.rpt" "$test_dir/eco_drc.rpt" \
  > "$test_dir/check.log" 2>&1
status=$?
grep -E '^(FAIL|eco_drc_check)' "$test_dir/check.log" | cut -c1-200
if [ $status -eq 0 ]; then
  echo "FAIL drc test: the routing DRC passed the short"
  exit 1
fi
if ! grep -q "^FAIL new Short .*net:$(printf '%s' "$net" | sed 's/[][\\.*^$]/\\&/g')\b" "$test_dir/check.log"; then
  echo "FAIL drc test: the routing DRC failed, but not on a short of $net"
  exit 1
fi
echo "PASS drc test: the routing DRC fails on the short of $net (exit $status)"
