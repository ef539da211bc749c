#!/usr/bin/env python3
"""Slack lost from each stage to sign-off, on the worst endpoints at sign-off.

Each stage's database (3_place, 4_cts, 5_1_grt) is timed with the flow's own
estimate, and 6_final with its extracted SPEF, all with the functional SDC
that sign-off reads: setup at the slow corner and hold at the fast one. The
loss of an endpoint is its slack at the stage minus its slack at sign-off.

We take the largest loss (100th percentile) as a stage's margin. The 500
endpoints are already the worst at sign-off, so a margin that leaves even one
of them uncovered lets repair stop short on a path that then fails there.

Each loss is also split in two. The clock part is the change in clock skew
between the launch and capture clock pins of the endpoint's sign-off path.
The data part is the rest, which is mostly wire and cell delay on the data
path, with pessimism removal and any change of worst path at the stage.
"""

import argparse
import math
import pathlib
import re
import sys

import numpy

from rc_fit import ROOT, kit_liberty, run_openroad

PERIOD_PS = 1000.0
MAX_MARGIN_PS = 0.08 * PERIOD_PS
MAX_GRT_GAP_PS = 30.0

# Setup at the slow corner from placement on. Hold only from the clock tree
# on, since placement times it against an ideal clock.
CHECKS = {
    "setup": {"corner": "SS", "path": "max", "stages": ["place", "cts", "grt"]},
    "hold": {"corner": "FF", "path": "min", "stages": ["cts", "grt"]},
}
DATABASES = {"place": "3_place", "cts": "4_cts", "grt": "5_1_grt", "final": "6_final"}

# The top times its lanes by their views, one for each corner, from the
# folder that the top's flow and sign-off read
LANE_VIEWS = ROOT / "build/handoff/rfib_lane"
VIEW_CORNERS = {"SS": "slow", "FF": "fast"}

# the flow's own margin variables, by level, check and stage
FLOW_MARGINS = {
    "rfib_lane": {("setup", "place"): "LANE_PLACE_SETUP_MARGIN", ("setup", "cts"): "LANE_CTS_SETUP_MARGIN",
                  ("setup", "grt"): "LANE_ROUTE_SETUP_MARGIN", ("hold", "cts"): "HOLD_SLACK_MARGIN",
                  ("hold", "grt"): "HOLD_SLACK_MARGIN"},
    "rfib": {("setup", "place"): "RFIB_PLACE_SETUP_MARGIN", ("setup", "cts"): "RFIB_CTS_SETUP_MARGIN",
             ("setup", "grt"): "RFIB_ROUTE_SETUP_MARGIN", ("hold", "cts"): "RFIB_CTS_HOLD_MARGIN",
             ("hold", "grt"): "RFIB_ROUTE_HOLD_MARGIN"},
}


def fail(message):
    print(f"FAIL stage_margins: {message}")
    sys.exit(1)


def read_slacks(path):
    """Slack of each endpoint, and its startpoint and clock arrivals ("-" where unknown)."""
    slacks = {}
    clocks = {}
    header = ["endpoint", "slack", "start", "launch", "capture", "data", "check", "signoff_launch"]
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"no header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line}")
        row = dict(zip(header, fields))
        slacks[row["endpoint"]] = float(row["slack"])
        clocks[row["endpoint"]] = row
    return slacks, clocks


def clock_part(check, launch, capture):
    """What the launch and capture clock arrivals add to the slack."""
    if "-" in (launch, capture):
        return None
    skew = float(capture) - float(launch)
    return skew if check == "setup" else -skew


def read_netlist(log):
    match = re.search(r"^NETLIST cells (\d+) nets (\d+)$", pathlib.Path(log).read_text(), re.MULTILINE)
    if not match:
        fail(f"no netlist size in {log}")
    return int(match.group(1)), int(match.group(2))


def flow_margins(design):
    config = (ROOT / "flow" / design / "config.mk").read_text()
    found = {}
    for key, variable in FLOW_MARGINS[design].items():
        match = re.search(rf"^export {variable}\s*=\s*(\S+)", config, re.MULTILINE)
        found[key] = float(match.group(1)) if match else None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, choices=sorted(FLOW_MARGINS))
    parser.add_argument("--flow-work", required=True, help="the run's WORK_HOME, such as build/lane/main")
    parser.add_argument("--spef", help="extracted parasitics of 6_final, default: 6_final.spef of the run")
    parser.add_argument("--sdc", help="default: constraints/DESIGN_func.sdc")
    parser.add_argument("--rc", nargs="+", default=[str(ROOT / "build/kit/set_rc.tcl"),
                                                    str(ROOT / "flow/kit/rc_table.tcl")],
                        help="RC files that the flow sources, in order")
    parser.add_argument("--views", help=f"the lane's views, for the top, default: {LANE_VIEWS.relative_to(ROOT)}")
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()

    results = pathlib.Path(args.flow_work).resolve() / "results/asap7" / args.design / "base"
    spef = pathlib.Path(args.spef) if args.spef else results / "6_final.spef"
    sdc = pathlib.Path(args.sdc) if args.sdc else ROOT / f"constraints/{args.design}_func.sdc"
    databases = {stage: results / f"{name}.odb" for stage, name in DATABASES.items()}
    views = {corner: [] for corner in VIEW_CORNERS}
    if args.design == "rfib":
        folder = pathlib.Path(args.views) if args.views else LANE_VIEWS
        views = {corner: [folder / f"rfib_lane_{view}.lib"] for corner, view in VIEW_CORNERS.items()}
    for path in [spef, sdc, *map(pathlib.Path, args.rc), *databases.values(), *views["SS"], *views["FF"]]:
        if not path.is_file():
            fail(f"no {path}")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    def time_stage(check, stage, **extra):
        environment = {"MARGIN_STAGE": stage, "MARGIN_CHECK": CHECKS[check]["path"],
                       "MARGIN_DB": str(databases[stage]), "MARGIN_SDC": str(sdc.resolve()),
                       "MARGIN_OUT": str(work / f"{check}_{stage}.tsv"), "MARGIN_COUNT": str(args.count),
                       "RC_FILES": " ".join(str(pathlib.Path(path).resolve()) for path in args.rc),
                       "LIBERTY": kit_liberty(CHECKS[check]["corner"], views[CHECKS[check]["corner"]]), **extra}
        run_openroad(ROOT / "scripts/stage_margins.tcl", log=work / f"{check}_{stage}.log", environment=environment)
        netlists[stage] = read_netlist(work / f"{check}_{stage}.log")
        return read_slacks(work / f"{check}_{stage}.tsv")

    netlists = {}
    configured = flow_margins(args.design)
    failures = []
    lines = []
    margins = {}
    for check, setting in CHECKS.items():

        # worst endpoints at sign-off
        final, final_clocks = time_stage(check, "final", MARGIN_SPEF=str(spef.resolve()))
        worst = sorted(final, key=final.get)[:args.count]
        if len(worst) < min(args.count, 50):
            fail(f"only {len(worst)} constrained {check} endpoints at sign-off")
        endpoints = work / f"{check}_endpoints.txt"
        endpoints.write_text("".join(f"{name}\t{final_clocks[name]['start']}\n" for name in worst))
        lines += [f"{check} at {setting['corner']}: {len(worst)} worst endpoints at sign-off, "
                  f"worst slack {final[worst[0]]:.1f} ps",
                  "stage   matched  loss p90  loss p100  margin  flow's  max |gap|"]

        # loss of each stage on those endpoints
        split = []
        for stage in setting["stages"]:
            slacks, clocks = time_stage(check, stage, MARGIN_ENDPOINTS=str(endpoints))
            matched = [name for name in worst if name in slacks]
            if len(matched) < 0.9 * len(worst):
                fail(f"{check} {stage}: only {len(matched)} of {len(worst)} endpoints found")
            loss = numpy.array([slacks[name] - final[name] for name in matched])
            margin = max(0.0, float(loss.max()))
            margins[check, stage] = margin
            gap = float(numpy.abs(loss).max())
            variable = FLOW_MARGINS[args.design].get((check, stage))
            flow = configured.get((check, stage))
            lines.append(f"{stage:6}  {len(matched):7}  {numpy.percentile(loss, 90):8.1f}  {loss.max():9.1f}  "
                         f"{margin:6.1f}  {'-' if flow is None else f'{flow:.0f}':>6}  {gap:9.1f}")
            if margin > MAX_MARGIN_PS:
                failures.append(f"{check} {stage} margin {margin:.1f} ps over {MAX_MARGIN_PS:.0f}")
            if check == "setup" and stage == "grt" and gap > MAX_GRT_GAP_PS:
                failures.append(f"global-route setup {gap:.1f} ps from sign-off, over {MAX_GRT_GAP_PS:.0f}")

            # The global-route correlation holds only on the netlist that is signed off
            if check == "setup" and stage == "grt" and netlists["grt"] != netlists["final"]:
                failures.append(f"global route has {netlists['grt'][0]} cells and {netlists['grt'][1]} nets, "
                                f"sign-off {netlists['final'][0]} and {netlists['final'][1]}")
            if flow is not None and flow < margin:
                lines.append(f"note: the flow's {variable} = {flow:.0f} does not cover it")

            # Loss split into the part from the clock arrivals, taken at the
            # launch and capture clock pins of the sign-off path, and the rest
            # (data path, and a different worst path at the stage). Clock
            # arrivals missing on over 1% of the endpoints fail.
            split_loss = {}
            for name in matched:
                stage_clock = clock_part(check, clocks[name]["signoff_launch"], clocks[name]["capture"])
                final_clock = clock_part(check, final_clocks[name]["launch"], final_clocks[name]["capture"])
                if stage_clock is not None and final_clock is not None:
                    split_loss[name] = stage_clock - final_clock
            if len(split_loss) < 0.99 * len(matched):
                failures.append(f"{check} {stage}: clock arrivals found on only {len(split_loss)} of {len(matched)} "
                                "endpoints")
            if not split_loss:
                continue
            clock_loss = numpy.array(list(split_loss.values()))
            data_loss = numpy.array([slacks[name] - final[name] for name in split_loss]) - clock_loss
            split.append(f"{stage:6}  {len(split_loss):5}  {numpy.percentile(clock_loss, 50):9.1f}  "
                         f"{clock_loss.max():10.1f}  {numpy.percentile(data_loss, 50):8.1f}  {data_loss.max():9.1f}")
        lines.append(f"{check} loss split into clock arrivals and data path")
        lines.append("stage   split  clock p50  clock p100  data p50  data p100")
        lines += split
        lines.append("")

    # Margins for the flow, rounded up to 5 ps. Where one variable serves
    # several stages, the largest stands.
    needed = {}
    for key, margin in margins.items():
        variable = FLOW_MARGINS[args.design].get(key)
        if variable:
            needed[variable] = max(needed.get(variable, 0), 5 * math.ceil(margin / 5))
    fragment = [f"# Generated by scripts/stage_margins.py from {args.flow_work}. Do not edit."]
    fragment += [f"export {variable} = {value}" for variable, value in needed.items()]
    (work / "margins.mk").write_text("\n".join(fragment) + "\n")
    (work / "stage_margins.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"margins for the flow in {work / 'margins.mk'}")

    summary = ", ".join(f"{check} {stage} {margin:.1f}" for (check, stage), margin in margins.items())
    summary = f"{args.design} margins in ps (100th percentile of loss): {summary}"
    if failures:
        fail(f"{summary}; " + "; ".join(failures))
    print(f"PASS stage_margins: {summary}")


if __name__ == "__main__":
    main()
