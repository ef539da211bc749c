#!/bin/sh
# Usage: tests/compare_runs_fails.sh LANE_WORK WORK_DIR
# compare_runs.py must pass a copy of a run whose GDS differs only in its
# time stamps, and fail a copy with one GDS coordinate changed.
set -u
lane_work=${1:?usage: compare_runs_fails.sh LANE_WORK WORK_DIR}
work=${2:?usage: compare_runs_fails.sh LANE_WORK WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
status=0
results=results/asap7/rfib_lane/base

for copy in stamps coordinate; do
  mkdir -p "$work/$copy/$results"
  cp "$lane_work/$results/6_final.def" "$lane_work/$results/6_final.v" "$lane_work/$results/6_final.gds" \
    "$work/$copy/$results/"
done

# new time stamps in every BGNLIB and BGNSTR, and one XY word changed
python3 - "$work/stamps/$results/6_final.gds" "$work/coordinate/$results/6_final.gds" <<'PY'
import struct, sys
for path, mode in ((sys.argv[1], "stamps"), (sys.argv[2], "coordinate")):
    data = bytearray(open(path, "rb").read())
    position = 0
    changed = 0
    while position < len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if mode == "stamps" and record in (0x0102, 0x0502):
            data[position + 4:position + 28] = struct.pack(">12h", *([1999, 1, 2, 3, 4, 5] * 2))
            changed += 1
        if mode == "coordinate" and record == 0x1003 and not changed:
            value = struct.unpack(">i", data[position + 4:position + 8])[0]
            data[position + 4:position + 8] = struct.pack(">i", value + 1)
            changed = 1
        if record == 0x0400:
            break
        position += length
    open(path, "wb").write(data)
    print(f"{mode}: {changed} records changed")
PY

"$root/scripts/compare_runs.py" --level rfib_lane "$lane_work" "$work/stamps" >"$work/stamps.log" 2>&1 || {
  echo "FAIL compare test: new time stamps alone were refused"; status=1; }
grep -E '^(PASS|FAIL)' "$work/stamps.log"
if "$root/scripts/compare_runs.py" --level rfib_lane "$lane_work" "$work/coordinate" >"$work/coordinate.log" 2>&1 \
  || ! grep -q "^FAIL compare_runs: rfib_lane: 6_final.gds differ" "$work/coordinate.log"; then
  echo "FAIL compare test: one changed coordinate was not refused"
  status=1
fi
grep -E '^(PASS|FAIL)' "$work/coordinate.log"
[ $status -eq 0 ] && echo "PASS compare test: time stamps alone pass, one changed coordinate fails"
exit $status
