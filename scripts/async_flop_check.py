#!/usr/bin/env python3
"""No flop of rfib has an asynchronous clear or preset, in the RTL or a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SEQ_LIB = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))

# Yosys cell types of a flop or latch with an asynchronous clear, set or load
ASYNC_TYPES = ["$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch",
               "$_DFFSR_*", "$_DFF_?N?_", "$_DFF_?P?_", "$_DFFE_?N??_", "$_DFFE_?P??_"]


def fail(message):
    print(f"FAIL async_flop_check: {message}")
    sys.exit(1)


def check_rtl(sources):
    selection = " ".join(f"t:{kind}" for kind in ASYNC_TYPES)
    with tempfile.TemporaryDirectory() as work:
        listing = Path(work) / "async.txt"
        counts = Path(work) / "flops.txt"
        script = "; ".join([
            f"read_liberty -lib {KIT_LIB / SEQ_LIB}",
            "read_slang " + " ".join(str(source) for source in sources) + " --top rfib",
            "proc",
            f"tee -q -o {listing} select -list {selection}",
            f"tee -q -o {counts} select -count t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce",
        ])
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys stopped: {result.stderr.strip()[-400:]}")
        flops = re.search(r"(\d+) objects", counts.read_text())
        if flops is None or int(flops.group(1)) == 0:
            fail("no flop found in the RTL, so nothing was checked")
        found = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
    if found:
        fail(f"{len(found)} flops with an asynchronous clear or set in the RTL: {', '.join(found[:8])}")
    print(f"PASS async_flop_check: RTL, {flops.group(1)} flop cells, none with an asynchronous clear or set")


def async_kit_cells():
    text = (KIT_LIB / SEQ_LIB).read_text()
    cells = set()
    flops = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        start = match.end()
        following = text.find("\ncell", start)
        body = text[start:following if following > 0 else len(text)]
        if not re.search(r"\b(ff|latch)\s*\(", body):
            continue
        name = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
        flops.add(name)
        if re.search(r"\b(clear|preset)\s*:", body):
            cells.add(name)
    if not flops:
        fail(f"no flop cell read from {SEQ_LIB}")
    return cells, flops


def check_netlist(netlist, async_cells, flop_cells):
    text = Path(netlist).read_text()
    found = []
    count = 0
    for match in re.finditer(r"^\s*(\w+?)_ASAP7_75t_\w+\s+(\\?\S+)\s*\(", text, re.M):
        if match.group(1) in flop_cells:
            count += 1
        if match.group(1) in async_cells:
            found.append(match.group(2))
    if count == 0:
        fail(f"{netlist}: no kit flop found, so nothing was checked")
    if found:
        fail(f"{netlist}: {len(found)} flops with an asynchronous clear or set: {', '.join(found[:8])}")
    print(f"PASS async_flop_check: {netlist}, {count} kit flops and latches, none with an asynchronous clear or set")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="*", help="RTL sources (default: those of design.json)")
    parser.add_argument("--netlist", nargs="*", default=[], help="mapped netlists")
    args = parser.parse_args()
    if args.rtl is None and not args.netlist:
        args.rtl = []
    if args.rtl is not None:
        sources = [Path(source) for source in args.rtl]
        if not sources:
            design = json.loads((ROOT / "design.json").read_text())
            sources = [ROOT / name for name in design["files"]]
        check_rtl(sources + MACRO_MODELS)
    if args.netlist:
        async_cells, flop_cells = async_kit_cells()
        if not async_cells:
            fail(f"no cell with an asynchronous clear found in {SEQ_LIB}, so the netlist check would see none")
        for netlist in args.netlist:
            check_netlist(netlist, async_cells, flop_cells)


if __name__ == "__main__":
    main()
