#!/usr/bin/env python3
"""Top's copy of the lane LEF, with a 0.2 um strip along the port edge left free on M4 to M6"""

# The abstract blocks M1 to M6 over the whole lane, pins included. The router
# then found no access point for one lane pin in every trial (DRT-0073, always
# the first connected pin in LEF order). With M4 to M6 left free 0.2 um deep
# along the pin span, every pin was reached with a via onto it.

import re
import sys

DEPTH = 0.2
LAYERS = {"M4", "M5", "M6"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    obstructions = text.index("\n  OBS")
    pins = [tuple(map(float, rect)) for rect in
            re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text[:obstructions])]
    edge = [rect for rect in pins if rect[0] == 0.0]
    low = min(rect[1] for rect in edge) - 0.5
    high = max(rect[3] for rect in edge) + 0.5

    lines = []
    layer = None
    for line in text[obstructions:].split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = re.match(r"(\s+)RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
        if match and layer in LAYERS and float(match.group(2)) == 0.0:
            indent = match.group(1)
            x1, y1, x2, y2 = map(float, match.groups()[1:])
            pieces = [(DEPTH, y1, x2, y2), (x1, y1, DEPTH, max(y1, low)), (x1, min(y2, high), DEPTH, y2)]
            for a, b, c, d in pieces:
                if d > b:
                    lines.append(f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;")
            continue
        lines.append(line)
    open(target, "w").write(text[:obstructions] + "\n".join(lines))


if __name__ == "__main__":
    main()
