#!/usr/bin/env python3
"""Two runs of one level against each other: final DEF and netlist byte for byte, GDS apart from its time stamps."""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records that carry a modification and access time (12 two-byte words)
TIMED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_digest(path):
    """Digest of a GDS stream with the time words of BGNLIB and BGNSTR set to zero."""
    sha = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        chunk = data[position:position + length]
        if record in TIMED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {TIMED_RECORDS[record]} of {length} bytes at byte {position}")
            chunk = chunk[:4] + bytes(24)
            stamps += 1
        sha.update(chunk)
        position += length
        if record == 0x0400:  # ENDLIB
            break
    return sha.hexdigest(), stamps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rfib_lane", "rfib"])
    parser.add_argument("first", type=Path, help="ORFS work folder of one run")
    parser.add_argument("second", type=Path, help="ORFS work folder of the other run")
    args = parser.parse_args()

    different = []
    for name in ("6_final.def", "6_final.v", "6_final.gds"):
        paths = [work / "results/asap7" / args.level / "base" / name for work in (args.first, args.second)]
        for path in paths:
            if not path.is_file():
                print(f"FAIL compare_runs: {args.level}: no {path}")
                sys.exit(1)
        if name.endswith(".gds"):
            try:
                (first, stamps), (second, _) = gds_digest(paths[0]), gds_digest(paths[1])
            except ValueError as error:
                print(f"FAIL compare_runs: {error}")
                sys.exit(1)
            same = first == second
            note = f"apart from the time stamps of {stamps} BGNLIB and BGNSTR records"
        else:
            first, second = digest(paths[0]), digest(paths[1])
            same = first == second
            note = "byte for byte"
        print(f"{args.level} {name}: {'same' if same else 'DIFFERENT'} {note}, sha256 {first[:16]} {second[:16]}")
        if not same:
            different.append(name)
    if different:
        print(f"FAIL compare_runs: {args.level}: {', '.join(different)} differ")
        sys.exit(1)
    print(f"PASS compare_runs: {args.level}: final DEF, netlist and GDS of the two runs are the same")


if __name__ == "__main__":
    main()
