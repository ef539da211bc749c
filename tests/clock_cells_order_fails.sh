#!/bin/sh
# Usage: tests/clock_cells_order_fails.sh WORK_DIR
# The kit set-up must refuse clock cells out of drive order: the drive cell
# above the root, and a new builder cell after the drive cell.
set -u
work=${1:?usage: clock_cells_order_fails.sh WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"
status=0

# setup.py reads its lists beside itself, so each case runs on a copy of flow/kit
run_case() {
  name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$root"/flow/kit/* "$work/$name/"
  awk "$2" "$root/flow/kit/clock_cells.txt" >"$work/$name/clock_cells.txt"
  python3 "$work/$name/setup.py" --platform "$platform" --out "$work/$name/out" >"$work/$name.log" 2>&1
}

run_case unchanged '{ print }'
if [ $? -ne 0 ]; then
  cat "$work/unchanged.log"
  echo "FAIL clock cell test: the unchanged list was refused"
  status=1
fi

run_case drive_above_root '/ root / { held = $0; next } { print } / drive / { print held }'
result=$?
cat "$work/drive_above_root.log"
if [ $result -eq 0 ] || ! grep -q 'increasing drive' "$work/drive_above_root.log"; then
  echo "FAIL clock cell test: the drive cell above the root was accepted"
  status=1
fi

run_case builder_at_end '{ print } END { print "BUFx6f_ASAP7_75t_L        builder  added at the end" }'
result=$?
cat "$work/builder_at_end.log"
if [ $result -eq 0 ] || ! grep -q 'increasing drive' "$work/builder_at_end.log"; then
  echo "FAIL clock cell test: a builder cell after the drive cell was accepted"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS clock cell test: both lists out of order are refused, the unchanged one accepted"
fi
exit $status
