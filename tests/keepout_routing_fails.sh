#!/bin/sh
# Usage: tests/keepout_routing_fails.sh ROUTED_TOP_ODB WORK_DIR
# The top's floorplan check must fail on a copy with a wire in the keep-out.
set -u
routed=${1:?usage: keepout_routing_fails.sh ROUTED_TOP_ODB WORK_DIR}
work=${2:?usage: keepout_routing_fails.sh ROUTED_TOP_ODB WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# The copy keeps the routed name, so the check expects wires in it
copy=$work/6_final.odb
if ! KEEPOUT_IN=$routed KEEPOUT_OUT=$copy openroad -no_init -no_splash -threads 1 -exit \
    "$root/tests/keepout_wire.tcl" >"$work/keepout_wire.log" 2>&1 || [ ! -f "$copy" ]; then
  echo "FAIL keep-out test: the bad copy was not written, see $work/keepout_wire.log"
  exit 1
fi
grep '^drew' "$work/keepout_wire.log"

TOP_ODB=$copy openroad -no_init -no_splash -threads 1 -exit "$root/scripts/top_floorplan_check.tcl" \
  >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|signal wire|top floorplan check)' "$work/check.log"
if [ $status -eq 0 ]; then
  echo "FAIL keep-out test: the check passed a wire in the keep-out"
  exit 1
fi
if ! grep -q '^FAIL net .* is routed in the keep-out' "$work/check.log"; then
  echo "FAIL keep-out test: the check failed, but not on the keep-out wire"
  exit 1
fi
echo "PASS keep-out test: the check fails on the wire in the keep-out (exit $status)"
