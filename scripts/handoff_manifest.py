#!/usr/bin/env python3
"""Manifest of one level's hand-off views: every file with its generator, run and commit."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
COLUMNS = ["file", "bytes", "sha256", "generator", "command", "run", "commit", "tree", "note"]

# The ASAP7 extraction rules hold a single process corner, so the flow's one
# extraction serves every corner and the corner files are copies of it.
SPEF_NOTE = ("6_final.spef of the run (OpenRCX, rcx_patterns.rules with one process corner), "
             "the same extraction at every corner")


def fail(message):
    print(f"FAIL handoff_manifest: {message}")
    sys.exit(1)


def hand_off(level):
    """Rows of (file, generator, command key, note, required) for one level."""
    if level == "rfib_lane":
        views = "flow/rfib_lane/views.sh"
        rows = [
            ("rfib_lane.gds", views, "views", "6_final.gds of the ECO'd lane", True),
            ("rfib_lane.lef", "Makefile", "lef", "the base lane's abstract (write_abstract_lef -bloat_factor 4 on the "
             "base 6_final.odb, flow/common/abstract.sh), which covers every "
             "M2 to M7 shape of the ECO'd lane (scripts/lef_cover_check.py)", True),
            ("rfib_lane.v", views, "views", "6_final.v of the ECO'd lane", True),
            ("rfib_lane.spef", views, "views", SPEF_NOTE, False),
        ]
        library_source = "constraints/rfib_lane_views.sdc"
    else:
        views = "flow/rfib/views.sh"
        rows = [
            ("rfib.gds", "Makefile", "gds", "6_final.gds of the run, merged with the ECO'd lane's GDS", True),
            ("rfib.lef", views, "views", "write_abstract_lef -bloat_factor 4 on 6_final.odb (flow/common/abstract.sh)", True),
            ("rfib.v", "Makefile", "netlist", "6_final.v of the run, lanes as rfib_lane cells", True),
        ]
        library_source = "constraints/rfib_views.sdc, lanes from rfib_lane_CORNER.lib"

    for corner in CORNERS:
        note = f"write_timing_model from {library_source}".replace("CORNER", corner)
        rows.append((f"{level}_{corner}.lib", views, "views", note, True))
    for corner in CORNERS:
        rows.append((f"{level}_{corner}.spef", "Makefile", "spef", SPEF_NOTE, True))
    for mode, meaning in (("func", "functional mode"), ("shift", "scan shift mode")):
        sdc = f"constraints/{level}_{mode}.sdc"
        rows.append((f"{level}_{mode}.sdc", "Makefile", "sdc",
                     f"{meaning}, copy of {sdc}, sources /opt/signoff/sdc.tcl", True))
    rows.append((f"{level}_scan_order.txt", "Makefile", "lists",
                 "scan_order.txt of the run: chain, position and flop after the re-stitch", True))
    rows.append((f"{level}_spare_cells.txt", "Makefile", "lists",
                 "spare instance, master, lower-left corner in um, orientation and use, "
                 "from the run's spare_cells.txt and the ECO change file, held to the final netlist "
                 "(scripts/spare_list.py)", True))
    return rows


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def library_corner(path, corner):
    """The corner label with the voltage and temperature in the library's header."""
    header = path.read_text(errors="replace")[:4000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
    if not voltage or not temperature:
        fail(f"{path.name} has no nom_voltage or nom_temperature")
    return f"{CORNERS[corner]} ({float(voltage[1]):g} V, {float(temperature[1]):g} C)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rfib_lane", "rfib"])
    parser.add_argument("directory", type=Path, help="the level's hand-off folder")
    parser.add_argument("--run", type=Path, required=True, help="flow work folder of the level")
    parser.add_argument("--variant", default="base", help="flow variant of the level's final results")
    parser.add_argument("--command", action="append", default=[], metavar="KEY=TEXT",
                        help="the command that wrote the files of one key")
    arguments = parser.parse_args()

    # A failed run leaves no manifest behind
    manifest = arguments.directory / "MANIFEST.tsv"
    manifest.unlink(missing_ok=True)

    commands = {}
    for item in arguments.command:
        key, separator, text = item.partition("=")
        if not separator or not text.strip():
            fail(f"--command {item!r} is not KEY=TEXT")
        commands[key] = " ".join(text.split())

    results = arguments.run / "results/asap7" / arguments.level / arguments.variant
    if not (results / "6_final.odb").is_file():
        fail(f"no routed database in {results}")
    run = str(arguments.run.resolve())

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty ({len(changed)} paths)" if changed else "clean"

    # files
    lines = ["\t".join(COLUMNS)]
    spef_digests = {}
    for name, generator, key, note, required in hand_off(arguments.level):
        path = arguments.directory / name
        if not path.is_file():
            if required:
                fail(f"{path} is missing")
            continue
        if path.stat().st_size == 0:
            fail(f"{path} is empty")
        if name.endswith(".txt") and not [line for line in path.read_text().splitlines()
                                          if line.strip() and not line.startswith("#")]:
            fail(f"{path} has no rows")
        if key not in commands:
            fail(f"no --command {key}= for {name}")
        corner = name[len(arguments.level) + 1:].rsplit(".", 1)[0]
        if name.endswith(".lib"):
            note = f"{library_corner(path, corner)}, {note}"
        sha = digest(path)
        if name.endswith(".spef"):
            spef_digests[name] = sha
        source_run = "-" if key == "sdc" else run
        lines.append("\t".join([name, str(path.stat().st_size), sha, generator, commands[key],
                                source_run, commit, tree, note]))

    # The notes call the SPEF files one extraction, so they must be equal
    if len(set(spef_digests.values())) != 1:
        fail(f"the SPEF files differ: {', '.join(sorted(spef_digests))}")

    manifest.write_text("\n".join(lines) + "\n")
    print(f"MANIFEST {arguments.level}: {len(lines) - 1} files, commit {commit[:12]} {tree}, "
          f"run {run}")


if __name__ == "__main__":
    main()
