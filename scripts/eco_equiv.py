#!/usr/bin/env python3
"""The ECO'd netlist is formally equivalent to the intended one.

    eco_equiv.py INTENDED_V ECO_V WORK [--min-proved N]

The intended netlist comes from outside the change file. For a timing ECO
that keeps the function it is the base netlist itself, and for a functional
ECO the netlist synthesized from the patched RTL. Yosys proves the two
equivalent with the kit's Liberty functions (scripts/eco_equiv.ys). A point
that is not proved fails the check, and so does a proof with fewer proved
points than the intended netlist has flip-flops.
"""

import argparse
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MACRO_LIBRARIES = ["fakeram_256x128.lib", "fakeregfile_128x64.lib", "fakeram_256x64.lib"]


class CheckError(Exception):
    pass


def cell_libraries(*paths):
    """Liberty files of the threshold-voltage flavours that the netlists use."""
    flavours = set()
    for path in paths:
        with open(path) as handle:
            flavours |= set(re.findall(r"^\s+\w+_ASAP7_75t_(L|R|SL) ", handle.read(), re.M))
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    libraries = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            pattern = re.compile(rf"asap7sc7p5t_{group}_{names[flavour]}_SS_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(LIBRARY_DIR) if pattern.match(name))
            if not found:
                raise CheckError(f"no {group} {names[flavour]} SS library in {LIBRARY_DIR}")
            libraries.append(os.path.join(LIBRARY_DIR, found[0]))
    return libraries


def flop_count(path):
    with open(path) as handle:
        return len(re.findall(r"^\s+(?:DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+ ", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("intended_v")
    parser.add_argument("eco_v")
    parser.add_argument("work")
    parser.add_argument("--min-proved", type=int, help="default: the intended netlist's flip-flops")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    try:
        intended = os.path.abspath(args.intended_v)
        eco = os.path.abspath(args.eco_v)
        minimum = args.min_proved if args.min_proved is not None else flop_count(intended)
        if minimum < 1:
            raise CheckError(f"no flip-flop in {intended}, give --min-proved")
        with open(os.path.join(work, "cells.ys"), "w") as handle:
            for library in cell_libraries(intended, eco):
                handle.write(f"read_liberty -ignore_miss_func {library}\n")
            for name in MACRO_LIBRARIES:
                handle.write(f"read_liberty -lib {os.path.join(LIBRARY_DIR, name)}\n")
            for path, role in ((intended, "gold"), (eco, "gate")):
                with open(path) as netlist:
                    module = re.search(r"^module (\S+)", netlist.read(), re.M)
                if not module:
                    raise CheckError(f"no module in {path}")
                handle.write(f"read_verilog {path}\nrename {module.group(1)} {role}\n")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("eco_equiv: FAIL, the check could not run")
        return 1

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_equiv.ys")
    log = os.path.join(work, "equiv.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=int(os.environ.get("ECO_EQUIV_TIMEOUT", "3600")))
    except subprocess.TimeoutExpired:
        print(f"eco_equiv: FAIL, yosys timed out, see {log}")
        return 1
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        print("eco_equiv: FAIL, the check could not run")
        return 1
    summary = [line.strip() for line in lines if re.search(r"Found \d+ \$equiv cells|Of those cells|Unproven \$equiv", line)]
    for line in summary[-22:]:
        print(line)
    final = [re.fullmatch(r"Of those cells (\d+) are proven and (\d+) are unproven\.", line) for line in summary]
    final = [match for match in final if match]
    if result.returncode == 0 and not final and any("No $equiv cells found" in line for line in lines):
        print(f"eco_equiv: FAIL, no point matched, at least {minimum} needed, see {log}")
        return 1
    if result.returncode != 0 or not final:
        print(result.stdout.strip()[-2000:])
        print(f"eco_equiv: FAIL, the ECO'd netlist is not proved equivalent to the intended one, see {log}")
        return 1
    proved, unproved = (int(value) for value in final[-1].groups())
    if unproved or proved < minimum:
        print(f"eco_equiv: FAIL, {proved} points proved, {unproved} unproven, at least {minimum} needed, see {log}")
        return 1
    print(f"eco_equiv: PASS, {proved} points proved (at least {minimum}), the ECO'd netlist is equivalent to {intended}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
