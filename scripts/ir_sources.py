#!/usr/bin/env python3
"""Write the IR-drop feed points of the lane and the top from their databases.

The top is fed at bump sites, one per rail every 40 um in both directions, on
its M9 straps. The two rails' sites are staggered by half a pitch in y, and
each VSS column sits on the first VSS strap east of a VDD column. A bump's
16 um pad meets its strap over its whole length, so each site gives a feed
point every 2 um along the strap under the pad rather than a single point. The lane is
fed only where the top's M8 straps cross the lane's M7 straps of the same
rail, given in the lane's own coordinates from the instance that is placed R0.
"""

import argparse
import os
import pathlib
import sys

try:
    import odb
except ImportError:
    # plain Python: run again inside OpenROAD, which has the database API
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

ROOT = pathlib.Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")
BUMP_PITCH = 40.0
PAD = 16.0
PAD_STEP = 2.0
RAIL_OFFSET_Y = {"VDD": 10.0, "VSS": 30.0}


def fail(message):
    print(f"FAIL ir_sources: {message}")
    sys.exit(1)


def load(path):
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    # each level in a database of its own
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def straps(block, rail, layer):
    """Supply wires of a rail on a layer, as (x0, y0, x1, y1) in um."""
    net = block.findNet(rail)
    if net is None:
        fail(f"{block.getName()} has no net {rail}")
    scale = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            found.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    if not found:
        fail(f"{block.getName()} has no {rail} wire on {layer}")
    return found


def vertical(boxes):
    return sorted(box for box in boxes if box[3] - box[1] > box[2] - box[0])


def horizontal(boxes):
    return sorted((box for box in boxes if box[2] - box[0] > box[3] - box[1]), key=lambda box: box[1])


def lane_sources(lane, top, instance_name):
    instance = top.findInst(instance_name)
    if instance is None:
        fail(f"{top.getName()} has no instance {instance_name}")
    if instance.getOrient() != "R0":
        fail(f"{instance_name} is placed {instance.getOrient()}, not R0")
    scale = top.getDbUnitsPerMicron()
    origin_x, origin_y = (value / scale for value in instance.getLocation())
    die = lane.getDieArea()
    width, height = die.xMax() / lane.getDbUnitsPerMicron(), die.yMax() / lane.getDbUnitsPerMicron()

    sources = {}
    for rail in RAILS:
        points = []
        columns = vertical(straps(lane, rail, "M7"))
        for row in horizontal(straps(top, rail, "M8")):
            y = (row[1] + row[3]) / 2 - origin_y
            if not 0 < y < height:
                continue
            for column in columns:
                x = (column[0] + column[2]) / 2
                if column[1] <= y <= column[3] and row[0] <= x + origin_x <= row[2] and 0 < x < width:
                    points.append(("M7", round(x, 3), round(y, 3)))
        if not points:
            fail(f"no {rail} M8 strap of the top crosses an M7 strap of {instance_name}")
        sources[rail] = points
    return sources


def landing_rows(lane, top, instance):
    """Heights, in the lane's own coordinates, where each rail's M8 straps cross the lane."""
    scale = top.getDbUnitsPerMicron()
    origin_y = instance.getLocation()[1] / scale
    height = lane.getDieArea().yMax() / lane.getDbUnitsPerMicron()
    flipped = instance.getOrient() in ("MX", "R180")
    rows = {}
    for rail in RAILS:
        heights = []
        for row in horizontal(straps(top, rail, "M8")):
            y = (row[1] + row[3]) / 2 - origin_y
            if 0 < y < height:
                heights.append(round(height - y if flipped else y, 3))
        rows[rail] = sorted(heights)
    return rows


def check_landings(lane, top, instance_name):
    """Every lane must see the feed points of the lane's own IR check."""
    reference = landing_rows(lane, top, top.findInst(instance_name))
    for instance in top.getInsts():
        if instance.getMaster().getName() != lane.getName():
            continue
        rows = landing_rows(lane, top, instance)
        if rows != reference:
            fail(f"{instance.getName()} ({instance.getOrient()}) lands M8 at {rows['VDD'][:3]}... on VDD, "
                 f"{instance_name} at {reference['VDD'][:3]}...")
    print(f"ir_sources: every {lane.getName()} instance lands the M8 straps at the same heights")


def top_sources(top):
    die = top.getDieArea()
    scale = top.getDbUnitsPerMicron()
    bottom, ceiling = die.yMin() / scale, die.yMax() / scale
    columns = {rail: vertical(straps(top, rail, "M9")) for rail in RAILS}

    # VDD straps a bump pitch apart, and the next VSS strap east of each. At
    # the east edge the VSS column takes the strap to the west instead.
    chosen = {"VDD": [], "VSS": []}
    for strap in columns["VDD"]:
        centre = (strap[0] + strap[2]) / 2
        if not chosen["VDD"] or centre >= (chosen["VDD"][-1][0] + chosen["VDD"][-1][2]) / 2 + BUMP_PITCH - 0.5:
            chosen["VDD"].append(strap)
    for strap in chosen["VDD"]:
        east = [other for other in columns["VSS"] if other[0] > strap[2]]
        west = [other for other in columns["VSS"] if other[2] < strap[0] and other not in chosen["VSS"]]
        if east:
            chosen["VSS"].append(east[0])
        elif west:
            chosen["VSS"].append(west[-1])

    sources = {}
    for rail in RAILS:
        points = []
        for strap in chosen[rail]:
            x = (strap[0] + strap[2]) / 2
            y = bottom + RAIL_OFFSET_Y[rail]
            while y < ceiling:
                steps = int(PAD / PAD_STEP)
                for step in range(steps + 1):
                    point = y - PAD / 2 + step * PAD_STEP
                    if strap[1] <= point <= strap[3]:
                        points.append(("M9", round(x, 3), round(point, 3)))
                y += BUMP_PITCH
        sources[rail] = points
    return sources


def write(path, origins, comment, sources):
    lines = ["# Generated by scripts/ir_sources.py. Do not edit."]
    lines += [f"# {level} database: {origin}" for level, origin in origins]
    lines += [f"# {comment}", "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        points = sources[rail]
        for start in range(0, len(points), 6):
            row = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + 6])
            lines.append(f"    {row},")
        lines.append("]")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(sources[rail])} {rail}" for rail in RAILS)
    print(f"wrote {path}: {counts}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-db", default="build/lane/main/results/asap7/rfib_lane/base/6_final.odb")
    parser.add_argument("--top-db", default="build/top/main/results/asap7/rfib/base/6_final.odb")
    parser.add_argument("--instance", default="u_lane2", help="the lane instance that is placed R0")
    parser.add_argument("--out-dir", default=str(ROOT / "signoff"))
    args = parser.parse_args()

    lane = load(args.lane_db)
    top = load(args.top_db)
    out = pathlib.Path(args.out_dir)

    check_landings(lane, top, args.instance)
    write(out / "rfib_lane.power.toml", [("lane", args.lane_db), ("top", args.top_db)],
          f"Where the top's M8 straps cross the lane's M7 straps, in {args.instance} (R0).",
          lane_sources(lane, top, args.instance))
    write(out / "rfib.power.toml", [("top", args.top_db)],
          f"Bump sites on the M9 straps, one per rail every {BUMP_PITCH:.0f} um, each a {PAD:.0f} um pad "
          f"fed every {PAD_STEP:.0f} um along its strap.",
          top_sources(top))


if __name__ == "__main__":
    main()
