#!/bin/sh
# Usage: lane_floorplan_check.sh DATABASE  (the placed or routed lane, 3_place.odb or 6_final.odb)
set -u
database=${1:?usage: lane_floorplan_check.sh DATABASE}
if [ ! -f "$database" ]; then
  echo "lane floorplan check: FAIL (no database at $database)"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
log=$(mktemp)
LANE_DB=$database timeout 600 openroad -no_splash -no_init -threads 1 -exit "$here/lane_floorplan_check.tcl" >"$log" 2>&1
status=$?
grep -E '^(ok|FAIL) |^ +example |^lane floorplan check' "$log"
if [ $status -ne 0 ] || ! grep -q '^lane floorplan check: PASS' "$log"; then
  grep -q '^lane floorplan check' "$log" || { echo "lane floorplan check: FAIL (openroad exited with $status)"; tail -5 "$log"; }
  rm -f "$log"
  exit 1
fi
rm -f "$log"
