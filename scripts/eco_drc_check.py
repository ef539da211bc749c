#!/usr/bin/env python3
"""The ECO adds no routing violation inside its window.

    eco_drc_check.py BASE_REPORT ECO_REPORT

Both reports come from the detailed router's check_drc over the same box,
one on the base block and one on the ECO'd block. A violation of the ECO'd
block that the base does not have, with the same type, sources, box and
layer, fails the check.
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
    if len(sys.argv) != 3:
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
    if added:
        print(f"eco_drc_check: FAIL, {sum(added.values())} new violations in the ECO window "
              f"({sum(eco.values())} in the ECO, {sum(base.values())} in the base)")
        return 1
    print(f"eco_drc_check: PASS, no new violation in the ECO window ({sum(eco.values())} in the ECO, "
          f"{sum(base.values())} in the base, {removed} gone)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
