#!/usr/bin/env python3
"""Four-state reset simulation of rfib in Icarus, on the RTL or on netlists."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Keep the import below from leaving a cache folder in the checkout
sys.dont_write_bytecode = True
from kit_cells import compile_bench, run, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/reset_xcheck_tb.sv"
BENCH_INCLUDE = ROOT / "tb/rfib_dut.svh"
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))

# Both resets fall together as the clocks start, then with the clocks
# already running the ring reset falls late enough to be released with the
# core reset.
SCENARIOS = {
    "together": ["+ring_start_ns=0", "+early_clocks=0"],
    "release_aligned": ["+ring_start_ns=40", "+early_clocks=1"],
}


def fail(message):
    print(f"FAIL reset_xcheck: {message}")
    sys.exit(1)


def rtl_sources(patch, work, replaced=()):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]

    # Files that define a module of a given netlist give way to it
    for module in replaced:
        defining = [source for source in sources
                    if re.search(rf"^\s*module\s+{module}\b", source.read_text(), re.M)]
        if len(defining) != 1:
            fail(f"{len(defining)} RTL files define {module}, expected one")
        sources.remove(defining[0])
    if patch is None:
        return sources

    # A patched copy of the RTL, for showing that the check catches a fault
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for source in sources:
        target = copy / source.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source, target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [copy / source.relative_to(ROOT) for source in sources]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", type=Path,
                        help="top netlist and the lane netlist, in place of the RTL")
    parser.add_argument("--lane-netlist", type=Path,
                        help="the lane's netlist in the top's RTL, while the top has no netlist yet")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL first")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/reset_xcheck")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work = args.work.resolve()
    if args.netlist:
        args.netlist = [path.resolve() for path in args.netlist]
    if args.lane_netlist:
        args.lane_netlist = args.lane_netlist.resolve()

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog or vvp is not on PATH")
    for path in [BENCH, BENCH_INCLUDE, *MACRO_MODELS, *(args.netlist or []), *([args.lane_netlist] if args.lane_netlist else [])]:
        if not path.is_file():
            fail(f"missing {path}")
    if args.patch and (args.netlist or args.lane_netlist):
        fail("--patch applies to the RTL only")
    if args.netlist and args.lane_netlist:
        fail("--netlist already holds the lane's netlist")
    if args.lane_netlist and not re.search(r"^module\s+rfib_lane\b", args.lane_netlist.read_text(), re.M):
        fail(f"{args.lane_netlist} defines no module rfib_lane")

    level = "netlist" if args.netlist else "lane_netlist" if args.lane_netlist else "rtl"
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)

    # Sources, with cell models for the netlists and for the RTL's clock gate cell
    cells = write_cell_models(work / "asap7_cells.v")
    if args.netlist:
        sources = [*args.netlist]
    elif args.lane_netlist:
        sources = [*rtl_sources(None, work, replaced=["rfib_lane"]), args.lane_netlist]
    else:
        sources = rtl_sources(args.patch, work)
    sources = [*MACRO_MODELS, *sources, cells, BENCH]

    image = work / "reset_xcheck.vvp"
    compile_log = work / "compile.log"
    compile_bench(["-s", "reset_xcheck_tb", "-I", str(BENCH_INCLUDE.parent), *map(str, sources)],
                  image, compile_log, args.timeout)

    # One simulation per reset scenario
    failures = 0
    for name, plusargs in SCENARIOS.items():
        log = work / f"{name}.log"
        result = run(["vvp", "-n", str(image), *plusargs, f"+cycles={args.cycles}"], log, args.timeout)
        lines = log.read_text().splitlines()
        verdict = [line for line in lines if line.startswith("RESET_XCHECK ")]
        counts = [line for line in lines if re.match(r"(core|ring) cycles checked", line)]
        if result.returncode != 0 or len(verdict) != 1 or len(counts) != 2:
            print(f"  {name}: no verdict (exit {result.returncode}), see {log}")
            failures += 1
            continue
        for line in lines:
            if line.startswith("unknown at"):
                print(f"  {name}: {line}")
        print(f"  {name}: {'; '.join(counts)}")
        if not verdict[0].startswith("RESET_XCHECK PASS"):
            failures += 1

    if failures:
        fail(f"{level}, {failures} of {len(SCENARIOS)} scenarios with unknown control outputs or no verdict")
    print(f"PASS reset_xcheck: {level}, 0 unknown control outputs in {len(SCENARIOS)} scenarios "
          f"of {args.cycles} core cycles after reset")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        fail(str(error))
