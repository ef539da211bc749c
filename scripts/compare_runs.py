#!/usr/bin/env python3
"""Two runs of one level against each other: final DEF and netlist byte for byte, GDS byte for byte or apart from its time stamps.
With --digest, one run's files against the leading hex digits of a released run's sha256."""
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
    parser.add_argument("second", type=Path, nargs="?", help="ORFS work folder of the other run")
    parser.add_argument("--digest", action="append", default=[], metavar="FILE=HEX",
                        help="leading hex digits of the sha256 that FILE of the first run must have")
    parser.add_argument("--variant", default="base", help="flow variant of both runs' results")
    parser.add_argument("--second-variant", help="flow variant of the second run, if not the same")
    parser.add_argument("--exact-gds", action="store_true", help="the GDS must be the same byte for byte")
    args = parser.parse_args()
    variants = (args.variant, args.second_variant or args.variant)

    if args.digest:
        if args.second:
            print("FAIL compare_runs: give either a second run or --digest")
            sys.exit(1)
        different = []
        for item in args.digest:
            name, _, prefix = item.partition("=")
            if len(prefix) < 16 or any(c not in "0123456789abcdef" for c in prefix):
                print(f"FAIL compare_runs: '{item}' is not FILE=HEX with 16 or more hex digits")
                sys.exit(1)
            path = args.first / "results/asap7" / args.level / args.variant / name
            if not path.is_file():
                print(f"FAIL compare_runs: {args.level}: no {path}")
                sys.exit(1)
            found = digest(path)
            same = found.startswith(prefix)
            print(f"{args.level} {name}: {'same' if same else 'DIFFERENT'}, sha256 {found[:len(prefix)]}, released {prefix}")
            if not same:
                different.append(name)
        if different:
            print(f"FAIL compare_runs: {args.level}: {', '.join(different)} differ from the released run")
            sys.exit(1)
        print(f"PASS compare_runs: {args.level}: {', '.join(i.partition('=')[0] for i in args.digest)} as released")
        return
    if not args.second:
        print("FAIL compare_runs: no second run and no --digest")
        sys.exit(1)

    different = []
    for name in ("6_final.def", "6_final.v", "6_final.gds"):
        paths = [work / "results/asap7" / args.level / variant / name
                 for work, variant in zip((args.first, args.second), variants)]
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
            raw = digest(paths[0]), digest(paths[1])
            exact = raw[0] == raw[1]
            if exact or args.exact_gds:
                first, second = raw
            if exact:
                same, note = True, "byte for byte"
            elif args.exact_gds:
                same, note = False, "byte for byte (required)"
                if first == second:
                    note += f", same apart from the time stamps of {stamps} BGNLIB and BGNSTR records"
            else:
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
