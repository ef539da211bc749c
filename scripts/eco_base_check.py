#!/opt/eda/bin/python3
"""A metal-only change leaves the base layers and the placement alone.

    eco_base_check.py BASE_GDS BASE_DEF ECO_GDS ECO_DEF [--tech LYT]

Every GDS layer below M1 (the cells' front-end and local-interconnect layers
and V0, and any layer outside the metal stack) must be the same in both
layouts, and every instance must keep its master, place, orientation and
placement status. The metal stack is read from the layer map of the kit's
KLayout technology file.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_TECH = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyt")


class CheckError(Exception):
    pass


def metal_stack(tech_path):
    """GDS layer numbers of M1 and up, with the vias between them."""
    with open(tech_path) as handle:
        text = handle.read()
    numbers = set()
    for name, layer in re.findall(r"'(\w+) : (\d+)/\d+'", text):
        if re.fullmatch(r"M[1-9]|V[1-9]", name):
            numbers.add(int(layer))
    if len(numbers) != 18:
        raise CheckError(f"{tech_path}: found {len(numbers)} of the 18 layers M1 to M9 and V1 to V9 in its layer map")
    return numbers


def read_components(path):
    """Instance name -> (master, status, x, y, orientation) from the DEF."""
    components = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return components
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise CheckError(f"{path}: cannot parse {' '.join(statement)}")
            name, master = statement[1], statement[2]
            place = ("UNPLACED",)
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                    if statement[index + 1] != "(" or statement[index + 4] != ")":
                        raise CheckError(f"{path}: cannot parse the place of {name}")
                    place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            components[name] = (master,) + place
            statement = []
    raise CheckError(f"{path}: no complete COMPONENTS section")


def compare_components(base, eco):
    failures = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            failures.append(f"instance {name} ({base[name][0]}) is missing from the ECO")
        elif name not in base:
            failures.append(f"instance {name} ({eco[name][0]}) is new in the ECO")
        elif base[name] != eco[name]:
            failures.append(f"instance {name}: {' '.join(map(str, base[name]))} in the base, "
                            f"{' '.join(map(str, eco[name]))} in the ECO")
    return failures


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def compare_layers(base_path, eco_path, stack):
    base, base_top = load(base_path)
    eco, eco_top = load(eco_path)
    if base_top.name != eco_top.name:
        raise CheckError(f"top cells {base_top.name} and {eco_top.name} differ")
    if base.dbu != eco.dbu:
        raise CheckError(f"database units {base.dbu} and {eco.dbu} differ")

    layers = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in stack:
                layers[(info.layer, info.datatype)] = None
    failures = []
    compared = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        compared.append(f"{layer}/{datatype}")
        if not difference.is_empty():
            box = difference.bbox()
            failures.append(f"layer {layer}/{datatype}: {difference.count()} polygons differ, within "
                            f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to "
                            f"({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
    return failures, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_gds")
    parser.add_argument("base_def")
    parser.add_argument("eco_gds")
    parser.add_argument("eco_def")
    parser.add_argument("--tech", default=DEFAULT_TECH)
    args = parser.parse_args()

    try:
        stack = metal_stack(args.tech)
        base = read_components(args.base_def)
        eco = read_components(args.eco_def)
        failures = compare_components(base, eco)
        layer_failures, compared = compare_layers(args.base_gds, args.eco_gds, stack)
    except (CheckError, OSError, RuntimeError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("eco_base_check: FAIL, the check could not run")
        return 1

    for failure in failures[:50] + layer_failures:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more instances")
    print(f"layers compared: {' '.join(compared)}")
    if failures or layer_failures:
        print(f"eco_base_check: FAIL, {len(failures)} instances and {len(layer_failures)} base layers differ")
        return 1
    print(f"eco_base_check: PASS, {len(base)} instances and {len(compared)} layers below M1 are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
