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
CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s")
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
LANE_CHAINS = 4
TOP_CHAINS = {16: "clk", 17: "clk", 18: "ring_clk"}


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(report):
    """Chain index to clock, flop count, first and last flop, from the report that the stitching writes."""
    if not report.is_file():
        fail(f"missing chain report {report}")
    chains = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"unparsed line in {report}: {line}")
        first, last = (name.replace("\\", "") for name in match.group(4, 5))
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)), first, last)
    return chains


def net_name(text):
    return text.strip().lstrip("\\").strip()


def trace_chains(netlists, module, indices):
    """Flops of chains in shift order, traced from QN to SI through buffers in a module.

    A shift alone cannot tell two flops of a chain from each other, so a
    chain stitched in another order than the report would still pass it.
    Tracing the netlist ties at least both ends of each chain to the report.
    """
    body = None
    for netlist in netlists:
        for match in MODULE.finditer(netlist.read_text()):
            if match.group(1) == module:
                body = match.group(2)
    if body is None:
        fail(f"no module {module} in the netlists")

    # drivers of each net: buffers and assigns pass through, scan flops end the walk
    through = {}
    flop_output = {}
    flop_input = {}
    for cell, name, pins in INSTANCE.findall(body):
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        name = net_name(name)
        if cell.startswith("SDF"):
            flop_output[connections.get("QN")] = name
            flop_input[name] = connections.get("SI")
        elif cell.startswith(("BUF", "HB")) and "A" in connections and "Y" in connections:
            through[connections["Y"]] = connections["A"]
    for target, source in ASSIGN.findall(body):
        through[net_name(target)] = net_name(source)

    def source_of(net):
        for _ in range(1000):
            if net in flop_output:
                return flop_output[net]
            if net not in through:
                return net
            net = through[net]
        fail(f"{module}: a buffer loop at {net}")

    successor = {}
    for name, net in flop_input.items():
        predecessor = source_of(net)
        if predecessor in successor:
            fail(f"{module}: {predecessor} drives the scan inputs of {successor[predecessor]} and {name}")
        successor[predecessor] = name

    traced = {}
    for index in indices:
        order = []
        flop = successor.get(f"scan_in[{index}]")
        while flop is not None and len(order) <= len(flop_input):
            order.append(flop)
            flop = successor.get(flop)
        driver = source_of(f"scan_out[{index}]")
        if not order or driver != order[-1]:
            fail(f"{module}: chain {index} does not run from scan_in[{index}] to scan_out[{index}] "
                 f"(first {order[0] if order else None}, scan_out[{index}] from {driver})")
        traced[index] = order
    return traced


def check_stitching(netlists, module, report):
    """Each traced chain has the report's first flop, last flop and length."""
    chains = read_chains(report)
    traced = trace_chains(netlists, module, sorted(chains))
    for index, order in traced.items():
        first, last, count = order[0], order[-1], len(order)
        expected = (chains[index][2], chains[index][3], chains[index][1])
        if (first, last, count) != expected:
            fail(f"{module}: chain {index} runs from {first} to {last} through {count} flops, "
                 f"the report {report} has {expected[0]} to {expected[1]} through {expected[2]}")


def check_order(netlists, module, order_file):
    """Each traced chain goes through the flops in the order that the re-stitch wrote."""
    if not order_file.is_file():
        fail(f"missing chain order {order_file}")
    expected = {}
    for number, line in enumerate(order_file.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line {number} in {order_file}: {line}")
        chain = expected.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            fail(f"{order_file} line {number}: position {fields[1]} out of sequence")
        chain.append(fields[2].replace("\\", ""))
    traced = trace_chains(netlists, module, sorted(expected))
    for index, order in traced.items():
        if order != expected[index]:
            position = next((number for number, (have, want) in enumerate(zip(order, expected[index]))
                             if have != want), min(len(order), len(expected[index])))
            fail(f"{module}: chain {index} differs from {order_file} at flop {position} "
                 f"(netlist {order[position] if position < len(order) else None}, "
                 f"order {expected[index][position] if position < len(expected[index]) else None})")


def chain_lengths(level, lane_report, top_report):
    lane = read_chains(lane_report)
    if sorted(lane) != list(range(LANE_CHAINS)) or any(entry[0] != "clk" for entry in lane.values()):
        fail(f"{lane_report} must list lane chains 0 to 3 on clk, has {sorted(lane)}")
    if level == "lane":
        return [lane[index][1] for index in range(LANE_CHAINS)]

    if top_report is None:
        fail("the top needs --top-chains")
    top = read_chains(top_report)
    if {index: entry[0] for index, entry in top.items()} != TOP_CHAINS:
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
    parser.add_argument("--lane-order", type=Path, help="scan_order.txt of the lane, from the re-stitch")
    parser.add_argument("--top-order", type=Path, help="scan_order.txt of the top, from the re-stitch")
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
    check_stitching(netlists, "rfib_lane", args.lane_chains)
    if args.level == "top":
        check_stitching(netlists, "rfib", args.top_chains)
    checked = "chain ends as reported"
    if args.lane_order:
        check_order(netlists, "rfib_lane", args.lane_order)
        checked = "every flop in the re-stitched order"
    if args.level == "top" and args.top_order:
        check_order(netlists, "rfib", args.top_order)
    elif args.level == "top" and args.lane_order:
        checked += " in the lanes"
    print(f"PASS scan_shift: {args.level}, {len(lengths)} chains, {flops} flops shifted through, {checked}")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        fail(str(error))
