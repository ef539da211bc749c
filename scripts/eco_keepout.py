#!/usr/bin/env python3
"""Routing keep-out of a metal ECO: the window less the base abstract's obstructions, on each layer."""
import argparse
import sys

import klayout.db as db

from lef_obstructions import read_shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF that the parent was built with")
    parser.add_argument("--window", type=int, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in database units")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--layers", nargs="+", required=True, metavar="LAYER=SPACING",
                        help="routing layer and its minimum spacing in database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        obstructions, _pins = read_shapes(args.lef, args.dbu)
    except (OSError, ValueError) as error:
        print(f"FAIL eco_keepout: {error}")
        sys.exit(1)
    window = db.Region(db.Box(*args.window))
    lines = []
    names = []
    for item in args.layers:
        layer, _, spacing = item.partition("=")
        if not spacing.isdigit():
            print(f"FAIL eco_keepout: '{item}' is not LAYER=SPACING")
            sys.exit(1)
        names.append(layer)
        if layer not in obstructions:
            print(f"FAIL eco_keepout: {args.lef} has no obstruction on {layer}")
            sys.exit(1)
        covered = db.Region()
        for box in obstructions[layer]:
            covered.insert(db.Box(*box))
        # The router keeps each wire its minimum spacing from a blockage, so
        # the keep-out starts that far outside the obstructions. Metal up to
        # the obstructions' edge is then allowed, and metal beyond it is not.
        free = window - covered.sized(int(spacing))
        for polygon in free.each_merged():
            for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = part.bbox()
                if part.area() != box.area():
                    print(f"FAIL eco_keepout: {layer} has a shape that is not a rectangle at {box}")
                    sys.exit(1)
                lines.append(f"{layer} {box.left} {box.bottom} {box.right} {box.top}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_keepout: {len(lines)} rectangles on {' '.join(names)} outside the obstructions of {args.lef}")


if __name__ == "__main__":
    main()
