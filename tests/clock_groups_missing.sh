#!/bin/sh
# Usage: tests/clock_groups_missing.sh LANE_FLOORPLAN_ODB WORK_DIR
# The clock groups apply from the table and fail, naming both, on a table
# without one clock gate and one memory of the netlist.
set -u
database=${1:?usage: clock_groups_missing.sh LANE_FLOORPLAN_ODB WORK_DIR}
work=${2:?usage: clock_groups_missing.sh LANE_FLOORPLAN_ODB WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
GROUPS_DB=$database GROUPS_WORK=$work openroad -no_init -no_splash -threads 1 -exit \
  "$root/tests/clock_groups_missing.tcl" >"$work/clock_groups.log" 2>&1
grep -E '^(table|short table):' "$work/clock_groups.log"
if ! grep -q '^table: applied' "$work/clock_groups.log"; then
  echo "FAIL clock group test: the table did not apply, see $work/clock_groups.log"
  exit 1
fi
if ! grep -q '^short table: error.*u_search/u_window/u_gate/u_icg.*g_bank\[7\]' "$work/clock_groups.log" && \
   ! grep -q '^short table: error.*g_bank\[7\].*u_search/u_window/u_gate/u_icg' "$work/clock_groups.log"; then
  echo "FAIL clock group test: the short table did not fail on the gate and the memory"
  exit 1
fi
echo "PASS clock group test: the short table fails and names the missing gate and memory"
