#!/usr/bin/env python3
"""Every net outside a metal-only change keeps its wires.

    eco_wire_check.py CHANGES BASE_DEF ECO_DEF
    eco_wire_check.py --same "NET ..." DEF_A DEF_B

The first form compares the routing of every net that the change file does
not touch, the special nets as a whole, the ports' shapes and the blockages. The second compares the named
nets only, which the ECO driver uses to see that the merged wires are the
routed ones.
"""

import argparse
import sys
from collections import Counter


class DefError(Exception):
    pass


def read_section(path, name, optional=False):
    """Statements of one DEF section, each a list of tokens up to its ';'.
    An optional section that the file lacks reads as None."""
    statements = []
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == name and len(words) >= 2:
                    inside = True
                continue
            if words[:2] == ["END", name]:
                if tokens:
                    raise DefError(f"{path}: statement without ';' at the end of {name}")
                return statements
            for word in words:
                if word == ";":
                    statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    if optional and not inside:
        return None
    raise DefError(f"{path}: no complete {name} section")


def read_point(tokens, index, previous, where):
    """A point '( x y [ext] )' with '*' taken from the previous point."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: cannot parse point {' '.join(tokens[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"{where}: '*' in the first point of a path")
            point.append(previous[axis])
        else:
            point.append(int(value))
    if len(values) == 3:
        point.append(int(values[2]))
    return tuple(point), end + 1


def read_path(tokens, index, where):
    """One routing path from its layer up to the next NEW, '+' or the end."""
    layer = tokens[index]
    items = [layer]
    index += 1
    previous = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        word = tokens[index]
        if word == "(":
            point, index = read_point(tokens, index, previous, where)
            previous = point[:2]
            items.append(point)
        elif word in ("RECT", "VIRTUAL"):
            end = tokens.index(")", index)
            items.append((word,) + tuple(tokens[index + 2:end]))
            if word == "VIRTUAL":
                previous = tuple(int(value) for value in tokens[index + 2:index + 4])
            index = end + 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            items.append((word, tokens[index + 1]))
            index += 2
        elif word == "TAPER":
            items.append((word,))
            index += 1
        elif word[0].isalpha() or word[0] == "_":
            items.append(("via", word))
            index += 1
        else:
            raise DefError(f"{where}: cannot parse '{word}' in a path on {layer}")
    return tuple(items), index


def read_nets(path):
    """Net name -> multiset of its routing paths."""
    nets = {}
    for tokens in read_section(path, "NETS"):
        if not tokens or tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: cannot parse {' '.join(tokens[:6])}")
        name = tokens[1]
        where = f"{path}: net {name}"
        paths = Counter()
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens) and \
                    tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                path_items, index = read_path(tokens, index + 2, where)
                paths[path_items] += 1
            elif tokens[index] == "NEW":
                path_items, index = read_path(tokens, index + 1, where)
                paths[path_items] += 1
            else:
                index += 1
        if name in nets:
            raise DefError(f"{path}: net {name} twice")
        nets[name] = paths
    return nets


def read_special(path):
    """Special net name -> its whole statement. Its wiring is written in the
    order of its shapes, which a metal-only change leaves alone."""
    return {tokens[1]: tokens for tokens in read_section(path, "SPECIALNETS")}


def read_pins(path):
    """Port name -> its whole statement, shapes and place included."""
    return {tokens[1]: tokens for tokens in read_section(path, "PINS")}


def read_blockages(path):
    """Multiset of blockage statements, or None where the DEF has none."""
    statements = read_section(path, "BLOCKAGES", optional=True)
    return None if statements is None else Counter(" ".join(tokens) for tokens in statements)


def read_connections(path):
    """(instance, pin) -> net, from the NETS section."""
    pins = {}
    for tokens in read_section(path, "NETS"):
        name = tokens[1]
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            pins[(tokens[index + 1], tokens[index + 2])] = name
            index += 4
    return pins


def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            sizes = {"spare": 2, "net": 2, "reroute": 2, "disconnect": 3, "connect": 4}
            if words[0] not in sizes or len(words) != sizes[words[0]]:
                raise DefError(f"{path}:{number}: cannot parse '{line.strip()}'")
            changes.append(words)
    return changes


def changed_nets(changes, base_def):
    """Nets whose pins the change file alters, by the base DEF's connections, and nets it reroutes."""
    pins = read_connections(base_def)
    nets = set()
    moved = {}
    for words in changes:
        if words[0] in ("net", "reroute"):
            nets.add(words[1])
        elif words[0] == "connect":
            nets.add(words[3])
            moved[(words[1], words[2])] = words[3]
        elif words[0] == "disconnect":
            key = (words[1], words[2])
            if key in moved:
                nets.add(moved.pop(key))
            elif key in pins:
                nets.add(pins[key])
            else:
                raise DefError(f"{words[1]}/{words[2]} is on no net of {base_def}")
    return nets


def compare(names, first, second, labels):
    failures = 0
    for name in sorted(names):
        if name not in first or name not in second:
            where = labels[1] if name not in second else labels[0]
            print(f"FAIL net {name} is missing from the {where} DEF")
            failures += 1
            continue
        if first[name] != second[name]:
            only_first = sum((first[name] - second[name]).values())
            only_second = sum((second[name] - first[name]).values())
            print(f"FAIL net {name}: {only_first} of {sum(first[name].values())} paths only in the "
                  f"{labels[0]} DEF, {only_second} of {sum(second[name].values())} only in the {labels[1]} DEF")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--same", help="compare only these nets (space-separated)")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        if args.same is not None:
            if len(args.files) != 2:
                parser.error("--same takes two DEF files")
            names = args.same.split()
            if not names:
                raise DefError("no nets named")
            first = read_nets(args.files[0])
            second = read_nets(args.files[1])
            unrouted = [name for name in names if not first.get(name)]
            for name in unrouted:
                print(f"FAIL net {name} has no wires in {args.files[0]}")
            failures = len(unrouted) + compare(names, first, second, ("first", "second"))
            if failures:
                print(f"eco_wire_check: FAIL, {failures} of {len(names)} nets differ")
                return 1
            print(f"eco_wire_check: PASS, {len(names)} nets the same in both DEF files")
            return 0

        if len(args.files) != 3:
            parser.error("expected CHANGES BASE_DEF ECO_DEF")
        changes_path, base_def, eco_def = args.files
        changed = changed_nets(read_changes(changes_path), base_def)
        base = read_nets(base_def)
        eco = read_nets(eco_def)
        kept = set(base) - changed
        failures = compare(kept, base, eco, ("base", "ECO"))
        for name in sorted(set(eco) - set(base) - changed):
            print(f"FAIL net {name} is new but not in the change file")
            failures += 1
        base_special = read_special(base_def)
        eco_special = read_special(eco_def)
        for name in sorted(set(base_special) | set(eco_special)):
            if base_special.get(name) != eco_special.get(name):
                print(f"FAIL special net {name} differs")
                failures += 1

        # Port shapes and blockages are metal too
        base_pins = read_pins(base_def)
        eco_pins = read_pins(eco_def)
        for name in sorted(set(base_pins) | set(eco_pins)):
            if base_pins.get(name) != eco_pins.get(name):
                print(f"FAIL port {name} differs: {' '.join(base_pins.get(name, ['missing']))} in the base, "
                      f"{' '.join(eco_pins.get(name, ['missing']))} in the ECO")
                failures += 1
        base_blockages = read_blockages(base_def)
        eco_blockages = read_blockages(eco_def)
        if base_blockages != eco_blockages:
            count = sum(((base_blockages or Counter()) - (eco_blockages or Counter())).values()) + \
                sum(((eco_blockages or Counter()) - (base_blockages or Counter())).values())
            print(f"FAIL blockages differ ({count} statements in one DEF only)")
            failures += 1
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("eco_wire_check: FAIL, the check could not run")
        return 1

    routed = sum(1 for name in kept if base[name])
    if failures:
        print(f"eco_wire_check: FAIL, {failures} nets, ports or blockage sets outside the change differ")
        return 1
    blockages = sum(base_blockages.values()) if base_blockages else 0
    print(f"eco_wire_check: PASS, {len(kept)} nets outside the change ({routed} routed), "
          f"{len(base_special)} special nets, {len(base_pins)} ports and {blockages} blockages "
          f"keep their shapes, {len(changed)} nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
