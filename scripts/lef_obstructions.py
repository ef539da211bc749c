"""Obstruction and pin rectangles of one macro in a LEF file, by layer, in database units."""
import re

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")


def read_shapes(path, dbu):
    """Returns ({layer: [boxes]} of OBS, {layer: [boxes]} of PIN ports)."""
    obstructions, pins = {}, {}
    target = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            target, layer = obstructions, None
        elif words[0] == "PORT":
            target, layer = pins, None
        elif words[0] == "END" and target is not None:
            target, layer = None, None
        elif words[0] == "LAYER" and target is not None:
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            match = RECT.match(line)
            if not match or layer is None:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            box = tuple(int(round(float(value) * dbu)) for value in match.groups())
            target.setdefault(layer, []).append(box)
        elif words[0] in ("POLYGON", "PATH", "VIA") and target is not None:
            raise ValueError(f"{path}: {words[0]} is not read, only RECT")
    if not obstructions:
        raise ValueError(f"{path} has no OBS rectangles")
    return obstructions, pins
