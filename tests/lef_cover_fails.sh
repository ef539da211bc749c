#!/bin/sh
# Usage: tests/lef_cover_fails.sh LEF GDS WORK_DIR
# lef_cover_check.py must pass the GDS and fail a copy with one M4 square of
# 0.1 um put where the abstract has neither obstruction nor pin.
set -u
lef=${1:?usage: lef_cover_fails.sh LEF GDS WORK_DIR}
gds=${2:?usage: lef_cover_fails.sh LEF GDS WORK_DIR}
work=${3:?usage: lef_cover_fails.sh LEF GDS WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-/opt/eda/bin/python3}
mkdir -p "$work"
status=0

if "$python" "$root/scripts/lef_cover_check.py" --lef "$lef" --gds "$gds" --cell rfib_lane --layers M4 \
  > "$work/good.log" 2>&1; then
  echo "PASS lef cover test: the GDS passes"
else
  echo "FAIL lef cover test: the GDS was refused"; status=1
fi

PYTHONPATH=$root/scripts "$python" - "$lef" "$gds" "$work/bad.gds" <<'PY' || status=1
import sys
import klayout.db as db
from lef_obstructions import read_shapes
lef, source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
dbu = int(round(1 / layout.dbu))
obstructions, pins = read_shapes(lef, dbu)
cell = layout.cell("rfib_lane")
covered = db.Region([db.Box(*box) for box in obstructions["M4"] + pins.get("M4", [])])
free = (db.Region(cell.bbox()) - covered.sized(dbu // 5)).each_merged()
spot = next(iter(free)).bbox().center()
half = dbu // 20
cell.shapes(layout.layer(40, 0)).insert(db.Box(spot.x - half, spot.y - half, spot.x + half, spot.y + half))
layout.write(target)
print(f"bad copy: M4 square at ({spot.x / dbu:.3f}, {spot.y / dbu:.3f}) um")
PY
if "$python" "$root/scripts/lef_cover_check.py" --lef "$lef" --gds "$work/bad.gds" --cell rfib_lane --layers M4 \
  > "$work/bad.log" 2>&1; then
  echo "FAIL lef cover test: the copy with an uncovered square passed"; status=1
else
  echo "PASS lef cover test: the copy with an uncovered square fails ($(tail -1 "$work/bad.log" | cut -c1-60)...)"
fi
exit $status
