#!/usr/bin/env python3
"""Flat setup and hold of rfib with its lanes in OpenSTA, per mode and corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
LANE_RESULTS = ROOT / "build/lane/main/results/asap7/rfib_lane/base"
TOP_RESULTS = ROOT / "build/top/main/results/asap7/rfib/base"
RESULT = re.compile(r"FLAT (\w+) (\w+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) parasitics (\w+)$")


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, default=TOP_RESULTS / "6_final.v")
    parser.add_argument("--lane-netlist", type=Path, default=LANE_RESULTS / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=TOP_RESULTS / "6_final.spef")
    parser.add_argument("--lane-spef", type=Path, default=LANE_RESULTS / "6_final.spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time netlists that have no SPEF yet; the result is marked and never passes")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/flat_timing")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's libraries cannot be found")
    needed = [SCRIPT, args.top_netlist, args.lane_netlist]
    if not args.no_parasitics:
        needed += [args.top_spef, args.lane_spef]
    for path in needed:
        if not path.is_file():
            fail(f"missing {path}")
    for mode in args.modes:
        if not (ROOT / f"constraints/rfib_{mode}.sdc").is_file():
            fail(f"missing constraints/rfib_{mode}.sdc")

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # One sta session for each mode and corner, so that no corner's clock
    # arrival or parasitics leak into another's
    results = []
    references = []
    for mode in args.modes:
        for corner in args.corners:
            log = work / f"{mode}_{corner}.log"
            environment = dict(os.environ,
                               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROOT=str(ROOT), FLAT_REPORTS=str(work),
                               FLAT_TOP_NETLIST=str(args.top_netlist.resolve()),
                               FLAT_LANE_NETLIST=str(args.lane_netlist.resolve()),
                               FLAT_SPEF="" if args.no_parasitics else str(args.top_spef.resolve()),
                               FLAT_LANE_SPEF="" if args.no_parasitics else str(args.lane_spef.resolve()))
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                        cwd=ROOT, env=environment, capture_output=True, text=True,
                                        timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"{mode} {corner} ran past {args.timeout} s")
            log.write_text(result.stdout + result.stderr)

            lines = result.stdout.splitlines()
            errors = [line for line in lines if line.startswith(("Error", "FAIL"))]

            # A SPEF or SDC name that matches nothing leaves a net bare or a constraint out
            errors += [line for line in (result.stdout + result.stderr).splitlines() if line.endswith("not found.")]

            found = [RESULT.match(line) for line in lines if line.startswith("FLAT ")]
            if result.returncode != 0 or errors or len(found) != 1 or found[0] is None:
                first = errors[0] if errors else f"exit {result.returncode}"
                fail(f"{mode} {corner} gave no result ({first}), see {log}")
            results.append(found[0].groups())
            references += [f"{mode:6} {corner:6} {line.split()[1]:9} {line.split()[2]}"
                           for line in lines if line.startswith("REFERENCE ")]

    print(f"{'mode':6} {'corner':6} {'clock':9} port budget reference")
    for line in references:
        print(line)

    # Slack is in ps
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}")
    violations = []
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, parasitics in results:
        print(f"{mode:6} {corner:6} {float(setup_wns):10.1f} {float(setup_tns):11.1f} "
              f"{float(hold_wns):9.1f} {float(hold_tns):10.1f}")
        if float(setup_wns) < 0:
            violations.append(f"setup {mode} {corner} {float(setup_wns):.1f} ps")
        if float(hold_wns) < 0:
            violations.append(f"hold {mode} {corner} {float(hold_wns):.1f} ps")

    if violations:
        fail(f"{len(violations)} violated: {', '.join(violations)}")
    if args.no_parasitics:
        fail("no parasitics read, so these figures cannot sign off")
    worst_setup = min(float(row[2]) for row in results)
    worst_hold = min(float(row[4]) for row in results)
    print(f"PASS flat_timing: worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps, "
          f"{len(results)} mode and corner sessions with parasitics")


if __name__ == "__main__":
    main()
