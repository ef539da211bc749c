#!/usr/bin/env python3
"""Scan shift simulation in Icarus through every chain of a lane or top netlist."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Keep the import below from leaving a cache folder in the checkout
sys.dont_write_bytecode = True
from kit_cells import compile_bench, run, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan_shift_tb.sv"
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))
CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s")
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)
LANE_CHAINS = 4
TOP_CHAINS = {16: "clk", 17: "clk", 18: "ring_clk"}


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(report):
    """Chain index to flop count, from the report that the stitching writes."""
    if not report.is_file():
        fail(f"missing chain report {report}")
    chains = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"unparsed line in {report}: {line}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def chain_lengths(level, lane_report, top_report):
    lane = read_chains(lane_report)
    if sorted(lane) != list(range(LANE_CHAINS)) or any(clock != "clk" for clock, _ in lane.values()):
        fail(f"{lane_report} must list lane chains 0 to 3 on clk, has {sorted(lane)}")
    if level == "lane":
        return [lane[index][1] for index in range(LANE_CHAINS)]

    if top_report is None:
        fail("the top needs --top-chains")
    top = read_chains(top_report)
    if {index: clock for index, (clock, _) in top.items()} != TOP_CHAINS:
        fail(f"{top_report} must list chains 16 and 17 on clk and 18 on ring_clk")

    # Lane k carries top chains 4k to 4k+3 unchanged
    lengths = [lane[index % LANE_CHAINS][1] for index in range(4 * LANE_CHAINS)]
    return lengths + [top[index][1] for index in sorted(TOP_CHAINS)]


def scan_flops(netlists, level):
    """Scan flops in the netlists, with the lane counted once for each instance at the top."""
    counts = {}
    for netlist in netlists:
        for match in MODULE.finditer(netlist.read_text()):
            counts[match.group(1)] = len(SCAN_FLOP.findall(match.group(2)))
    if "rfib_lane" not in counts or (level == "top" and "rfib" not in counts):
        fail(f"the netlists define {sorted(counts) or 'no module'}, not the {level}")
    if level == "lane":
        return counts["rfib_lane"]
    return counts["rfib"] + LANE_CHAINS * counts["rfib_lane"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", nargs="+", type=Path, required=True,
                        help="the level's netlist, and for the top also the lane's")
    parser.add_argument("--lane-chains", type=Path, required=True, help="scan_chains.rpt of the lane")
    parser.add_argument("--top-chains", type=Path, help="scan_chains.rpt of the top")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog or vvp is not on PATH")
    netlists = [path.resolve() for path in args.netlist]
    for path in [BENCH, *MACRO_MODELS, *netlists]:
        if not path.is_file():
            fail(f"missing {path}")
    lengths = chain_lengths(args.level, args.lane_chains, args.top_chains)

    # A flop that the report leaves out would never be shifted
    flops = scan_flops(netlists, args.level)
    if flops != sum(lengths):
        fail(f"{args.level}, the chain reports hold {sum(lengths)} flops, the netlists {flops} scan flops")

    work = args.work.resolve() / args.level
    work.mkdir(parents=True, exist_ok=True)
    cells = write_cell_models(work / "asap7_cells.v")

    image = work / "scan_shift.vvp"
    compile_log = work / "compile.log"
    defines = ["-DLANE"] if args.level == "lane" else []
    sources = [*MACRO_MODELS, *netlists, cells, BENCH]
    compile_bench([*defines, "-s", "scan_shift_tb", *map(str, sources)], image, compile_log, args.timeout)

    log = work / "shift.log"
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    result = run(["vvp", "-n", str(image), *plusargs], log, args.timeout)
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("SCAN_SHIFT ")]
    chain_lines = [line for line in lines if re.match(r"chain \d+", line)]
    for line in chain_lines:
        print(f"  {line}")
    if result.returncode != 0 or len(verdict) != 1:
        fail(f"{args.level}, no verdict from the simulation (exit {result.returncode}), see {log}")
    if not verdict[0].startswith("SCAN_SHIFT PASS"):
        fail(f"{args.level}, {verdict[0].removeprefix('SCAN_SHIFT FAIL ')}, see {log}")
    print(f"PASS scan_shift: {args.level}, {len(lengths)} chains, {flops} flops shifted through")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        fail(str(error))
