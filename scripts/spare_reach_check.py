#!/usr/bin/env python3
"""Spare cells of a routed level: every cluster whole, tied, supplied and clear, and within reach of every cell."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLUSTER = {
    "tielo": "TIELOx1_ASAP7_75t_L", "inv0": "INVx2_ASAP7_75t_L", "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L", "nand1": "NAND2x1_ASAP7_75t_L", "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L", "aoi": "AOI21x1_ASAP7_75t_L", "oai": "OAI21x1_ASAP7_75t_L",
    "buf0": "BUFx4f_ASAP7_75t_L", "buf1": "BUFx4f_ASAP7_75t_L", "flop": "DFFHQNx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^(spare_\d+)_([a-z]+\d?)$")


def fail(message):
    print(f"FAIL spare_reach: {message}")
    sys.exit(1)


def kind_of(role):
    return role.rstrip("0123456789")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest distance in um (x plus y)")
    parser.add_argument("--clusters", required=True, help="spare_cells.rpt that the insertion wrote")
    parser.add_argument("--band", type=float, default=5.0, help="port band along the die edge, um")
    parser.add_argument("--halo", type=float, nargs=2, default=(4.0, 2.0), metavar=("X", "Y"),
                        help="macro halo, um")
    parser.add_argument("--work", required=True)
    parser.add_argument("--used", help="ECO change file whose spares are in use: their pins are not tied, "
                        "and they count for no reach")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.db).is_file():
        fail(f"{args.level}: no database {args.db}")
    if not Path(args.clusters).is_file():
        fail(f"{args.level}: no cluster report {args.clusters}")
    planned = [line.split()[0] for line in Path(args.clusters).read_text().splitlines() if line.strip()]
    if not planned:
        fail(f"{args.level}: {args.clusters} lists no cluster")

    table = work / f"{args.level}.cells.txt"
    table.unlink(missing_ok=True)
    log = work / f"{args.level}.log"
    environment = dict(os.environ, SPARE_DB=str(args.db), SPARE_OUT=str(table))
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/spare_reach.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment)
    units = re.search(r"^units (\d+)", log.read_text(), re.M)
    if result.returncode != 0 or not table.is_file() or not units:
        fail(f"{args.level}: openroad failed, see {log}")
    units = float(units.group(1))

    die = None
    obstacles = []
    cells = []
    spares = {}
    pins = {}
    cell_area = 0.0
    for line in table.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("die", "blockage", "macro") and len(fields) == 6:
            box = tuple(map(float, fields[2:6]))
            if fields[0] == "die":
                die = box
            elif fields[0] == "blockage":
                obstacles.append(("blockage", box))
            else:
                obstacles.append(("macro " + fields[1], (box[0] - args.halo[0], box[1] - args.halo[1],
                                                         box[2] + args.halo[0], box[3] + args.halo[1])))
        elif fields[0] in ("cell", "spare") and len(fields) == 10:
            kind, name, master = fields[:3]
            box = tuple(map(float, fields[3:7]))
            status, dont_touch, area = fields[7], fields[8], int(fields[9]) / units / units
            cell_area += area
            if kind == "cell":
                cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name))
            else:
                spares[name] = (master, box, status, dont_touch, area)
        elif fields[0] == "pin" and len(fields) == 6:
            pins.setdefault(fields[1], []).append(fields[2:])
        else:
            fail(f"{args.level}: unparsed line '{line}'")
    if die is None or not cells:
        fail(f"{args.level}: no die or no standard cells in {args.db}")

    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split("#", 1)[0].split()
            if words and words[0] == "spare":
                used.add(words[1])
        if not used:
            fail(f"{args.level}: {args.used} names no spare")
        unknown = sorted(used - set(spares))
        if unknown:
            fail(f"{args.level}: {args.used} names {', '.join(unknown)}, which is no spare here")

    # every planned cluster whole, and no spare outside one
    problems = []
    clusters = {}
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CLUSTER:
            problems.append(f"{name} is no cell of a cluster")
            continue
        clusters.setdefault(match.group(1), set()).add(match.group(2))
    for cluster in planned:
        missing = sorted(set(CLUSTER) - clusters.get(cluster, set()))
        if missing:
            problems.append(f"{cluster} lacks {', '.join(missing)}")
    for cluster in sorted(set(clusters) - set(planned)):
        problems.append(f"{cluster} was not planned")

    # masters, placement, ties, supplies and position
    by_master = {}
    spare_area = 0.0
    for name, (master, box, status, dont_touch, area) in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CLUSTER:
            continue
        role = match.group(2)
        by_master[master] = by_master.get(master, 0) + 1
        spare_area += area
        if master != CLUSTER[role]:
            problems.append(f"{name} is a {master}, not a {CLUSTER[role]}")
        if status != "FIRM" or dont_touch != "1":
            problems.append(f"{name} is {status} with dont_touch {dont_touch}")
        low = f"{match.group(1)}_low"
        for pin, direction, use, net in pins.get(name, []):
            if use in ("POWER", "GROUND"):
                if net not in ("VDD", "VSS"):
                    problems.append(f"{name}/{pin} has supply net {net}")
            elif name in used:
                continue
            elif direction == "INPUT" and net != low:
                problems.append(f"{name}/{pin} is on {net}, not {low}")
            elif direction == "OUTPUT" and role == "tielo" and net != low:
                problems.append(f"{name}/{pin} drives {net}, not {low}")
            elif direction == "OUTPUT" and role != "tielo" and net != "-":
                problems.append(f"{name}/{pin} drives {net}")
        if not pins.get(name):
            problems.append(f"{name} has no pins listed")
        if (box[0] < die[0] + args.band or box[1] < die[1] + args.band
                or box[2] > die[2] - args.band or box[3] > die[3] - args.band):
            problems.append(f"{name} lies in the {args.band} um port band")
        for what, obstacle in obstacles:
            if overlaps(box, obstacle):
                problems.append(f"{name} lies on the {what}" + (" halo" if what.startswith("macro") else ""))
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{args.level}: {len(problems)} problems with the spare cells, such as {problems[0]}")

    print(f"{args.level}: {len(cells)} cells, {len(spares)} spares in {len(clusters)} clusters, "
          f"{spare_area:.1f} um2, {100.0 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells")
    for master, count in sorted(by_master.items()):
        print(f"  {master:24s} {count:4d}")

    # reach: cell centre to spare centre, x plus y
    points = {}
    for name, (master, box, *_rest) in spares.items():
        if name in used:
            continue
        points.setdefault(kind_of(SPARE_NAME.match(name).group(2)), []).append(
            ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    over = 0
    farthest = 0.0
    for kind, centres in sorted(points.items()):
        worst = (0.0, "")
        kind_over = 0
        for x, y, name in cells:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in centres)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > args.bound:
                kind_over += 1
        print(f"  {kind:6s} {len(centres):4d} spares, farthest cell {worst[0]:6.1f} um ({worst[1]}), "
              f"{kind_over} cells over {args.bound:.1f} um")
        farthest = max(farthest, worst[0])
        over += kind_over
    if over:
        fail(f"{args.level}: {over} cell and kind pairs farther than {args.bound:.1f} um from a spare, "
             f"farthest {farthest:.1f} um")
    free = f", {len(used)} used by {args.used.split('/')[-1]} and left out of the reach" if used else ""
    print(f"PASS spare_reach: {args.level}, {len(clusters)} whole clusters as planned{free}, every cell within "
          f"{farthest:.1f} um of a free spare of each kind (bound {args.bound:.1f} um)")


if __name__ == "__main__":
    main()
