#!/usr/bin/env python3
"""Write the run-time technology set-up for both levels from the installed ASAP7 kit."""

import argparse
import fnmatch
import gzip
import pathlib
import re
import sys

KIT_DIR = pathlib.Path(__file__).resolve().parent
CELL_PATTERN = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", re.MULTILINE)
FLAVOR_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
DRIVE = re.compile(r"x(\d+)(?:p(\d+))?")
CLOCK_USES = ["builder", "root", "drive"]


def read_list(name, columns):
    entries = []
    for number, line in enumerate((KIT_DIR / name).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < columns + 2:
            sys.exit(f"{name}:{number}: every entry needs {columns} field(s) and a reason")
        entries.append(fields[:columns])
    return entries


def drive_strength(name):
    """Drive of an ASAP7 cell from its name (12 for BUFx12, 1.5 for x1p5)."""
    match = DRIVE.search(name.split("_")[0])
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else None


def liberty_cells(platform, flavors):
    cells = set()
    for flavor in flavors:
        tag = FLAVOR_TAG[flavor]
        files = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavor}_[SF][SF]_nldm_*.lib*"))
        if not files:
            sys.exit(f"no Liberty found for {flavor} in {platform}")
        for path in files:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                cells.update(name for name in CELL_PATTERN.findall(handle.read()) if name.endswith("_" + tag))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    flavors = [entry[0] for entry in read_list("flavors.txt", 1)]
    unknown = [flavor for flavor in flavors if flavor not in FLAVOR_TAG]
    if unknown:
        sys.exit(f"flavors.txt: unknown flavor {unknown}")
    cells = liberty_cells(args.platform, flavors)

    # every entry must remove something that the kit really has
    dont_use = [entry[0] for entry in read_list("dont_use.txt", 1)]
    clock_entries = read_list("clock_cells.txt", 2)
    clock_cells = [name for name, _ in clock_entries]
    uses = [use for _, use in clock_entries]
    if set(uses) - set(CLOCK_USES) or uses.count("root") != 1 or uses.count("drive") != 1:
        sys.exit("clock_cells.txt: each cell is for the builder, the root (exactly one) or drive (exactly one)")

    # The top's clock script steps up through the list to fix slew and takes
    # its leaf cell as the one below the root, so the list must run from the
    # weakest cell to the strongest, builders first, then the root, then the
    # drive cell.
    strengths = [drive_strength(name) for name in clock_cells]
    if None in strengths:
        sys.exit(f"clock_cells.txt: no drive in the name of {clock_cells[strengths.index(None)]}")
    ranks = [CLOCK_USES.index(use) for use in uses]
    for index in range(1, len(clock_cells)):
        if strengths[index] <= strengths[index - 1] or ranks[index] < ranks[index - 1]:
            sys.exit(f"clock_cells.txt: {clock_cells[index]} ({uses[index]}) follows {clock_cells[index - 1]} "
                     f"({uses[index - 1]}), but the cells must be listed builders, root, drive, in increasing drive")
    if uses[0] != "builder":
        sys.exit("clock_cells.txt: the top needs a builder cell below the root for its leaf buffers")
    builder_cells = [name for name, use in clock_entries if use in ("builder", "root")]
    root_cell = clock_cells[uses.index("root")]
    drive_cell = clock_cells[uses.index("drive")]
    hold_cells = [entry[0] for entry in read_list("hold_cells.txt", 1)]
    errors = []
    for pattern in dont_use:
        if not fnmatch.filter(cells, pattern):
            errors.append(f"dont_use.txt: {pattern} matches no cell of {' '.join(flavors)}")
    for name in clock_cells + hold_cells:
        if name not in cells:
            errors.append(f"{name} is not a cell of {' '.join(flavors)}")
        elif any(fnmatch.fnmatch(name, pattern) for pattern in dont_use):
            errors.append(f"{name} is also on the don't-use list")

    layers = {}
    tech_lef = (args.platform / "lef" / "asap7_tech_1x_201209.lef").read_text()
    routing = re.findall(r"^LAYER (M\d)\s*\n\s*TYPE ROUTING", tech_lef, re.MULTILINE)
    for level, lowest, highest in read_list("signal_layers.txt", 3):
        for layer in (lowest, highest):
            if layer not in routing:
                errors.append(f"signal_layers.txt: {layer} is not a routing layer")
        layers[level] = (lowest, highest)
    for level in layers:
        if not (KIT_DIR / f"rc_{level}.tcl").is_file():
            errors.append(f"no fitted RC table rc_{level}.tcl for {level}, see scripts/rc_fit.py")
    if errors:
        sys.exit("\n".join(errors))

    removed = sorted(name for name in cells if any(fnmatch.fnmatch(name, p) for p in dont_use))
    args.out.mkdir(parents=True, exist_ok=True)

    # make fragment for both levels
    lines = [
        "# Written by flow/kit/setup.py from the installed kit. Do not edit.",
        f"export ASAP7_USE_VT = {' '.join(flavors)}",
        f"KIT_DONT_USE_CELLS = {' '.join(dont_use)}",
        f"export CTS_BUF_LIST = {' '.join(builder_cells)}",
        f"export CTS_ROOT_BUF = {root_cell}",
        f"export KIT_CLOCK_CELLS = {' '.join(clock_cells)}",
        f"export KIT_CLOCK_DRIVE = {drive_cell}",
        f"export KIT_HOLD_CELLS = {' '.join(hold_cells)}",
    ]
    for level, (lowest, highest) in layers.items():
        lines.append(f"KIT_MIN_LAYER_{level} = {lowest}")
        lines.append(f"KIT_MAX_LAYER_{level} = {highest}")
        lines.append(f"KIT_RC_FILE_{level} = {args.out / f'set_rc_{level}.tcl'}")

    (args.out / "kit.mk").write_text("\n".join(lines) + "\n")

    # parasitics: the kit's table, then ours, then the level's fitted table
    for level in layers:
        rc = [
            "# Written by flow/kit/setup.py. Do not edit.",
            f"source {args.platform / 'setRC.tcl'}",
            f"source {KIT_DIR / 'rc_fit.tcl'}",
            f"source {KIT_DIR / f'rc_{level}.tcl'}",
        ]
        (args.out / f"set_rc_{level}.tcl").write_text("\n".join(rc) + "\n")

    report = [f"{len(cells)} cells in {' '.join(flavors)}, {len(removed)} removed by don't-use"]
    report += [f"removed {name}" for name in removed]
    (args.out / "cells.rpt").write_text("\n".join(report) + "\n")
    print(report[0])


if __name__ == "__main__":
    main()
