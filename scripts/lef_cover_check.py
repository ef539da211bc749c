#!/usr/bin/env python3
"""Every shape of a block's GDS on the routing layers lies inside its abstract's obstructions or pins."""
import argparse
import sys

import klayout.db as db

from lef_obstructions import read_shapes

# GDS layer of each metal in the kit's layer map (datatype 0 drawing, 251 pin)
METAL_GDS = {f"M{level}": level * 10 for level in range(2, 10)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--gds", required=True, help="GDS of the block")
    parser.add_argument("--cell", required=True, help="top cell of the GDS")
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
        obstructions, pins = read_shapes(args.lef, int(round(1 / layout.dbu)))
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL lef_cover_check: {error}")
        sys.exit(1)
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"FAIL lef_cover_check: {args.gds} has no cell {args.cell}")
        sys.exit(1)

    outside = 0
    for name in args.layers:
        if name not in METAL_GDS:
            print(f"FAIL lef_cover_check: no GDS layer known for {name}")
            sys.exit(1)
        shapes = db.Region()
        for datatype in (0, 251):
            index = layout.find_layer(METAL_GDS[name], datatype)
            if index is not None:
                shapes.insert(db.Region(cell.begin_shapes_rec(index)))
        if shapes.is_empty():
            print(f"FAIL lef_cover_check: {args.cell} has no shape on {name}")
            sys.exit(1)
        covered = db.Region()
        for box in obstructions.get(name, []) + pins.get(name, []):
            covered.insert(db.Box(*box))
        left = shapes - covered
        area = left.area() * layout.dbu ** 2
        print(f"{name}: {shapes.count()} shapes, {left.count()} outside the abstract ({area:.4f} um2)")
        for polygon in list(left.each())[:5]:
            box = polygon.bbox()
            print(f"  outside: {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                  f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}")
        outside += left.count()
    if outside:
        print(f"FAIL lef_cover_check: {outside} shapes of {args.gds} lie outside the obstructions and pins of {args.lef}")
        sys.exit(1)
    print(f"PASS lef_cover_check: every shape of {args.cell} on {' '.join(args.layers)} lies inside {args.lef}")


if __name__ == "__main__":
    main()
