#!/bin/sh
# Usage: tests/kit_cells_fail.sh LANE_ODB TOP_ODB WORK_DIR
# Both floorplan checks must fail on hold cells outside hold repair and on
# don't-use cells: the lane's on a database that has them (the record run's
# 3_5_place_dp.odb), the top's on a copy of a clean top with one of each added.
set -u
lane=${1:?usage: kit_cells_fail.sh LANE_ODB TOP_ODB WORK_DIR}
top=${2:?usage: kit_cells_fail.sh LANE_ODB TOP_ODB WORK_DIR}
work=${3:?usage: kit_cells_fail.sh LANE_ODB TOP_ODB WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
status=0

# lane
"$root/scripts/lane_floorplan_check.sh" "$lane" >"$work/lane_check.log" 2>&1
lane_status=$?
grep -E 'hold repair|don.t-use|example|lane floorplan check' "$work/lane_check.log"
if [ $lane_status -eq 0 ]; then
  echo "FAIL kit cell test: the lane check passed $lane"
  status=1
elif ! grep -q '^FAIL .* hold cells outside hold repair' "$work/lane_check.log" || \
     ! grep -q "^FAIL .* instances of don't-use cells" "$work/lane_check.log"; then
  echo "FAIL kit cell test: the lane check failed, but not on both cell rules"
  status=1
fi

# top
copy=$work/kit_cells_top.odb
if ! KIT_CELLS_IN=$top KIT_CELLS_OUT=$copy openroad -no_init -no_splash -threads 1 -exit \
    "$root/tests/kit_cells_copy.tcl" >"$work/kit_cells_copy.log" 2>&1 || [ ! -f "$copy" ]; then
  echo "FAIL kit cell test: the bad top copy was not written, see $work/kit_cells_copy.log"
  exit 1
fi
grep '^added' "$work/kit_cells_copy.log"
TOP_ODB=$copy openroad -no_init -no_splash -threads 1 -exit "$root/scripts/top_floorplan_check.tcl" \
  >"$work/top_check.log" 2>&1
top_status=$?
grep -E 'hold repair|don.t-use|top floorplan check' "$work/top_check.log"
if [ $top_status -eq 0 ]; then
  echo "FAIL kit cell test: the top check passed the copy"
  status=1
elif ! grep -q '^FAIL 1 hold cells outside hold repair, first wire_copy' "$work/top_check.log" || \
     ! grep -q "^FAIL 1 instances of don't-use cells, first sized_copy" "$work/top_check.log"; then
  echo "FAIL kit cell test: the top check failed, but not on both added cells"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS kit cell test: both checks fail on hold cells outside hold repair and on don't-use cells"
fi
exit $status
