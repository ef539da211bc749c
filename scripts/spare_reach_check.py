#!/usr/bin/env python3
"""Reach of the spare cells: distance from every standard cell to the nearest spare of each kind."""
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KINDS = {
    "inv": "INVx2_ASAP7_75t_L", "nand": "NAND2x1_ASAP7_75t_L", "nor": "NOR2x1_ASAP7_75t_L",
    "aoi": "AOI21x1_ASAP7_75t_L", "oai": "OAI21x1_ASAP7_75t_L", "buf": "BUFx4f_ASAP7_75t_L",
    "flop": "DFFHQNx1_ASAP7_75t_L", "tiehi": "TIEHIx1_ASAP7_75t_L", "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+?)\d?$")


def fail(message):
    print(f"FAIL spare_reach: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest distance in um (x plus y)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", help="write the spare list here")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.db).is_file():
        fail(f"{args.level}: no database {args.db}")
    table = work / f"{args.level}.cells.txt"
    table.unlink(missing_ok=True)
    log = work / f"{args.level}.log"
    environment = dict(os.environ, SPARE_DB=str(args.db), SPARE_OUT=str(table))
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/spare_reach.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    units = re.search(r"^units (\d+)", text, re.M)
    if result.returncode != 0 or not table.is_file() or not units:
        fail(f"{args.level}: openroad failed, see {log}")
    units = float(units.group(1))

    spares = {kind: [] for kind in KINDS}
    cells = []
    by_master = {}
    spare_area = 0.0
    cell_area = 0.0
    listing = []
    for line in table.read_text().splitlines():
        fields = line.split()
        if len(fields) != 8:
            fail(f"{args.level}: unparsed line '{line}'")
        kind, name, master, x, y, status, dont_touch, area = fields
        x, y = float(x), float(y)
        cell_area += int(area) / units / units
        if kind == "cell":
            cells.append((x, y, name))
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS:
            fail(f"{args.level}: spare {name} has no known kind")
        spare_kind = match.group(2)
        if master != KINDS[spare_kind]:
            fail(f"{args.level}: spare {name} is a {master}, not a {KINDS[spare_kind]}")
        if status != "FIRM" or dont_touch != "1":
            fail(f"{args.level}: spare {name} is {status} with dont_touch {dont_touch}, not fixed and kept")
        spares[spare_kind].append((x, y, name))
        by_master[master] = by_master.get(master, 0) + 1
        spare_area += int(area) / units / units
        listing.append(f"{name} {master} {x:.3f} {y:.3f}")
    if not cells:
        fail(f"{args.level}: no standard cells in {args.db}")

    worst_all = 0.0
    over = 0
    print(f"{args.level}: {len(cells)} cells, {sum(by_master.values())} spares, {spare_area:.1f} um2, "
          f"{100.0 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells")
    for master, count in sorted(by_master.items()):
        print(f"  {master:24s} {count:4d}")
    for kind, points in spares.items():
        if not points:
            fail(f"{args.level}: no spare of kind {kind}")
        worst = (0.0, "")
        kind_over = 0
        for x, y, name in cells:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy, _ in points)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > args.bound:
                kind_over += 1
        print(f"  {kind:6s} {len(points):4d} spares, farthest cell {worst[0]:6.1f} um ({worst[1]}), "
              f"{kind_over} cells over {args.bound:.1f} um")
        worst_all = max(worst_all, worst[0])
        over += kind_over
    if args.list:
        Path(args.list).write_text("# spare cells: instance master x y (um, centre)\n" + "\n".join(sorted(listing)) + "\n")
    if over:
        fail(f"{args.level}: {over} cell and kind pairs farther than {args.bound:.1f} um from a spare, farthest {worst_all:.1f} um")
    print(f"PASS spare_reach: {args.level}, every cell within {worst_all:.1f} um of a spare of each kind (bound {args.bound:.1f} um)")


if __name__ == "__main__":
    main()
