"""Routed length of each net that an ECO touched, in the base and the ECO'd block.

    openroad -python scripts/eco_wire_lengths.py BASE_ODB ECO_ODB TOUCHED_NETS
"""
import sys

import odb


def lengths(path, names):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            found[name] = None
        else:
            wire = net.getWire()
            found[name] = wire.getLength() / dbu if wire else 0.0
    return found


def main():
    base_path, eco_path, nets_path = sys.argv[1:4]
    names = sorted(line.strip() for line in open(nets_path) if line.strip())
    base = lengths(base_path, names)
    eco = lengths(eco_path, names)
    total = 0.0
    print(f"{'net':28s} {'base_um':>10s} {'eco_um':>10s} {'added_um':>10s}")
    for name in names:
        if eco[name] is None:
            print(f"FAIL eco_wire_lengths: no net {name} in {eco_path}")
            sys.exit(1)
        added = eco[name] - (base[name] or 0.0)
        total += added
        before = "new" if base[name] is None else f"{base[name]:.2f}"
        print(f"{name:28s} {before:>10s} {eco[name]:10.2f} {added:+10.2f}")
    print(f"{'total':28s} {'':>10s} {'':>10s} {total:+10.2f}")


main()
