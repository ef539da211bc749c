#!/usr/bin/env python3
"""Pre-route wire capacitance against extraction, on every net over 20 um of routed wire.

The estimate is the flow's own at global route (estimate_parasitics
-global_routing after the level's RC file), read from the 5_1_grt database of
the same run, whose netlist the routed database keeps. The RC file is this
checkout's, and the run's stage logs must show that the run sourced one with
the same content. It passes when 90% of the nets lie within 10% of the
extracted capacitance. With --reroute, that netlist is first routed again with other
layer adjustments, to try them out.
"""

import argparse
import pathlib
import re
import sys

import numpy

from rc_fit import FLOW_HOME, LEVELS, ROOT, kit_liberty, read_nets, read_spef, run_openroad, run_rc_file

MIN_LENGTH = 20.0
TOLERANCE = 0.10
REQUIRED = 0.90


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--grt", help="global-routed database of the same run, default: 5_1_grt.odb beside it")
    parser.add_argument("--level", choices=LEVELS, help="default: the design folder of the routed database")
    parser.add_argument("--liberty", nargs="*", default=[], help="views of hardened blocks, for the top")
    parser.add_argument("--extraction", help="folder with nets.tsv and extracted.spef of the routed database "
                        "from an earlier run of this check, to skip extraction")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--reroute", nargs="+", metavar="LAYER=VALUE",
                        help="route the global-routed netlist again with these layer adjustments, such as M2=0.38")
    parser.add_argument("--layers", default="M2-M6", help="signal layers for --reroute (clock from M4)")
    args = parser.parse_args()

    routed = pathlib.Path(args.routed).resolve()
    grt = pathlib.Path(args.grt).resolve() if args.grt else routed.with_name("5_1_grt.odb")
    for path in (routed, grt):
        if not path.is_file():
            print(f"FAIL wire_cap_check: no {path}")
            sys.exit(1)

    # the level's RC file as the flow sources it, and no other
    level = args.level or routed.parent.parent.name
    if level not in LEVELS:
        print(f"FAIL wire_cap_check: {routed} is not under a level's design folder, give --level")
        sys.exit(1)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rc_file, _ = run_rc_file(level, grt.parents[4], work, ["5_1_grt"])

    environment = {"GRT_DB": str(grt), "RC_FILE": str(rc_file), "OUT_DIR": str(work.resolve()),
                   "LIBERTY": kit_liberty("SS", args.liberty), "FLOW_HOME": str(FLOW_HOME)}
    if args.reroute:
        adjustments = [item.split("=") for item in args.reroute]
        if any(len(pair) != 2 for pair in adjustments):
            print(f"FAIL wire_cap_check: adjustments must read LAYER=VALUE, not {' '.join(args.reroute)}")
            sys.exit(1)
        sdc = grt.with_suffix(".sdc")
        if not sdc.is_file():
            print(f"FAIL wire_cap_check: no {sdc}")
            sys.exit(1)
        environment.update({"GRT_ADJUST": " ".join(" ".join(pair) for pair in adjustments), "GRT_SDC": str(sdc),
                            "GRT_LAYERS": args.layers, "GRT_CLOCK_LAYERS": "M4-" + args.layers.split("-")[1]})

    # extraction of the routed wires, and the estimates on the global routes
    if args.extraction:
        extraction = pathlib.Path(args.extraction)
        for name in ("nets.tsv", "extracted.spef"):
            if not (extraction / name).is_file():
                print(f"FAIL wire_cap_check: no {extraction / name}")
                sys.exit(1)
    else:
        extraction = work
        run_openroad(ROOT / "scripts/rc_fit_nets.py", routed, work / "nets.tsv", work / "extracted.spef",
                     log=work / "extract.log")
    run_openroad(ROOT / "scripts/wire_cap_check.tcl", log=work / "estimate.log", environment=environment)
    if args.reroute:
        log = (work / "estimate.log").read_text()
        overflow = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s*\d+ /\s*(\d+)", log, re.MULTILINE)
        if not overflow:
            print(f"FAIL wire_cap_check: no congestion report in {work / 'estimate.log'}")
            sys.exit(1)
        print(f"global routes again with {' '.join(args.reroute)}: overflow {overflow[-1]}")

    nets = read_nets(extraction / "nets.tsv")
    extracted = read_spef(extraction / "extracted.spef")
    estimates = {name: read_spef(work / f"{name}.spef") for name in ("flow_grt", "kit_grt", "flow_place")}

    names = [name for name, net in nets.items()
             if net["length"] > MIN_LENGTH and name in extracted and extracted[name][0] > 0]
    missing = [name for name in names if name not in estimates["flow_grt"]]
    if len(names) < 50 or len(missing) > 0.01 * len(names):
        print(f"FAIL wire_cap_check: {len(names)} nets over {MIN_LENGTH:.0f} um, "
              f"{len(missing)} of them without an estimate")
        sys.exit(1)
    names = [name for name in names if name not in missing]
    actual = numpy.array([extracted[name][0] for name in names])

    rows = []
    for label, estimate in estimates.items():
        ratio = numpy.array([estimate[name][0] if name in estimate else 0.0 for name in names]) / actual - 1
        within = (numpy.abs(ratio) <= TOLERANCE).mean()
        rows.append((label, within, numpy.percentile(ratio, [10, 50, 90])))
        with open(work / f"{label}.tsv", "w") as out:
            out.write("net\tlength_um\textracted_ff\testimate_ff\terror\n")
            for name, value in zip(names, ratio):
                out.write(f"{name}\t{nets[name]['length']:.1f}\t{extracted[name][0]:.3f}\t"
                          f"{estimate.get(name, (0.0,))[0]:.3f}\t{value:+.3f}\n")

    print(f"{len(names)} nets over {MIN_LENGTH:.0f} um in {routed}, estimated with {rc_file}")
    print("estimate    within 10%   error p10   p50     p90")
    for label, within, spread in rows:
        print(f"{label:10}  {100 * within:6.1f}%     {spread[0]:+.3f}  {spread[1]:+.3f}  {spread[2]:+.3f}")

    judged = rows[0][1]
    verdict = "PASS" if judged >= REQUIRED else "FAIL"
    print(f"{verdict} wire_cap_check: {100 * judged:.1f}% of {len(names)} nets within 10% "
          f"of extraction at global route (at least {100 * REQUIRED:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
