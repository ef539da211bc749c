#!/usr/bin/env python3
"""The ECO adds no routing violation inside its window.

    eco_drc_check.py BASE_REPORT ECO_REPORT [AVOID_FILE]

Both reports come from the detailed router's check_drc over the same box,
one on the base block and one on the ECO'd block. A violation of the ECO'd
block that the base does not have, with the same type, sources, box and
layer, fails the check. With AVOID_FILE, each new violation's box, grown by
0.05 um, is added to it as a blockage for the next routing round (layer and
box in nanometres, which are the lane's database units).
"""

import re
import sys
from collections import Counter


class ReportError(Exception):
    pass


def read_report(path):
    violations = Counter()
    kind = sources = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"violation type: (.+)", text)
            if match:
                if kind is not None:
                    raise ReportError(f"{path}:{number}: violation without a box")
                kind, sources = match.group(1), None
                continue
            match = re.fullmatch(r"srcs:(.*)", text)
            if match and kind is not None and sources is None:
                sources = " ".join(sorted(match.group(1).split()))
                continue
            match = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if match and kind is not None:
                violations[(kind, sources or "", match.groups())] += 1
                kind = None
                continue
            raise ReportError(f"{path}:{number}: cannot parse '{text}'")
    if kind is not None:
        raise ReportError(f"{path}: the last violation has no box")
    return violations


def describe(violation):
    kind, sources, (x1, y1, x2, y2, layer) = violation
    return f"{kind} on {layer} at ({x1}, {y1}) to ({x2}, {y2}): {sources}"


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip())
        return 2
    try:
        base = read_report(sys.argv[1])
        eco = read_report(sys.argv[2])
    except (ReportError, OSError) as error:
        print(f"FAIL {error}")
        print("eco_drc_check: FAIL, the check could not run")
        return 1

    added = eco - base
    for violation in sorted(added):
        print(f"FAIL new {describe(violation)}")
    removed = sum((base - eco).values())
    if added and len(sys.argv) == 4:
        with open(sys.argv[3], "a") as avoid:
            for kind, sources, (x1, y1, x2, y2, layer) in sorted(added):
                box = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
                avoid.write(f"{layer} {box[0] - 50} {box[1] - 50} {box[2] + 50} {box[3] + 50}\n")
    if added:
        print(f"eco_drc_check: FAIL, {sum(added.values())} new violations in the ECO window "
              f"({sum(eco.values())} in the ECO, {sum(base.values())} in the base)")
        return 1
    print(f"eco_drc_check: PASS, no new violation in the ECO window ({sum(eco.values())} in the ECO, "
          f"{sum(base.values())} in the base, {removed} gone)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
