#!/usr/bin/env python3
"""Sets the time words of every BGNLIB and BGNSTR record of GDS streams to zero, in place."""
import struct
import sys

TIMED_RECORDS = (0x0102, 0x0502)
ENDLIB = 0x0400


def clear(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    cleared = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record in TIMED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: time record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if cleared == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    with open(path, "wb") as handle:
        handle.write(data)
    return cleared


def main():
    if len(sys.argv) < 2:
        print("usage: gds_no_stamps.py GDS...")
        sys.exit(2)
    for path in sys.argv[1:]:
        try:
            cleared = clear(path)
        except (OSError, ValueError) as error:
            print(f"FAIL gds_no_stamps: {error}")
            sys.exit(1)
        print(f"gds_no_stamps: {path}: {cleared} time records set to zero")


if __name__ == "__main__":
    main()
