#!/usr/bin/env python3
"""Slack lost from each stage to sign-off, on the worst endpoints at sign-off.

Each stage's database (3_place, 4_cts, 5_1_grt) is timed as the flow ran it:
with the SDC that ORFS wrote at the end of the stage, the level's RC file and
the stage's own parasitic estimate. 6_final is timed as sign-off times it,
with the functional SDC and the extracted SPEF. Setup is taken at the slow
corner and hold at the fast one. The loss of an endpoint is its slack at the
stage minus its slack at sign-off.

The RC file is this checkout's, and the run's stage logs must show that the
run sourced one with the same content.

We take the largest loss (100th percentile) as a stage's margin. The 500
endpoints are already the worst at sign-off, so a margin that leaves even one
of them uncovered lets repair stop short on a path that then fails there.

Each loss is also split in two. The clock part is the change in clock skew
between the launch and capture clock pins of the endpoint's sign-off path.
The data part is the rest, which is mostly wire and cell delay on the data
path, with pessimism removal and any change of worst path at the stage.
"""

import argparse
import collections
import math
import pathlib
import re
import sys

import numpy

import rc_fit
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
RC_STAGES = ["3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt"]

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

# endpoints listed by class and one by one, for each stage
CLASS_SHARE = 0.1
LISTED = 10

HEADER = ["endpoint", "slack", "start", "launch", "capture", "data", "check", "signoff_launch", "cell"]


def fail(message):
    print(f"FAIL stage_margins: {message}")
    sys.exit(1)


def read_slacks(path):
    """Worst slack of each endpoint, and the rest of its line ("-" where unknown)."""
    slacks = {}
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"no header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"unparsed line in {path}: {line}")
        row = dict(zip(HEADER, fields))

        # An endpoint can be listed once in each path group that reaches it
        # (at the top, clk and the resets' set_max_delay), and its worst path
        # stands.
        name = row["endpoint"]
        if name not in slacks or float(row["slack"]) < slacks[name]:
            slacks[name] = float(row["slack"])
            rows[name] = row
    return slacks, rows


def clock_part(check, launch, capture):
    """What the launch and capture clock arrivals add to the slack."""
    if "-" in (launch, capture):
        return None
    skew = float(capture) - float(launch)
    return skew if check == "setup" else -skew


def read_log(log, key, pattern):
    match = re.search(rf"^{key} {pattern}$", pathlib.Path(log).read_text(), re.MULTILINE)
    if not match:
        fail(f"no {key} line in {log}")
    return tuple(int(value) for value in match.groups())


def flow_margins(design):
    config = (ROOT / "flow" / design / "config.mk").read_text()
    found = {}
    for key, variable in FLOW_MARGINS[design].items():
        match = re.search(rf"^export {variable}\s*=\s*(\S+)", config, re.MULTILINE)
        found[key] = float(match.group(1)) if match else None
    return found


def endpoint_class(design, name, cell):
    """Hierarchy (two levels, indices folded) and pin kind of an endpoint."""
    if cell == "port":
        return f"{design} output port"
    instance, _, pin = name.rpartition("/")
    pin = re.sub(r"\[\d+\]$", "", pin)
    levels = re.sub(r"\[\d+\]", "[*]", instance).split("/")
    prefix = "/".join(levels[:-1][:2]) or design
    leaf = instance.rpartition("/")[2]
    if cell.startswith("fake"):
        kind = f"macro {pin}"
    elif cell == "rfib_lane":
        kind = f"lane {pin}"
        prefix = design
    elif cell.startswith("ICG"):
        kind = "clock-gate enable" if pin == "ENA" else f"clock gate {pin}"
    elif re.match(r"(SDF|DFF|ASYNC_DFF)", cell):
        if re.search(r"\$_SDFF", leaf):
            flop = "sync-reset flop"
        elif re.search(r"\$_DFFE_", leaf):
            flop = "enable flop"
        elif re.search(r"\$_DFF_[PN][PN][01]_|\$_DFFSR", leaf):
            flop = "async-reset flop"
        else:
            flop = "flop"
        kind = f"{flop} {pin}"
    else:
        kind = f"{cell} {pin}"
    return f"{prefix} {kind}"


def percentiles(values):
    return [float(numpy.percentile(values, share)) for share in (50, 90, 100)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, choices=sorted(FLOW_MARGINS))
    parser.add_argument("--flow-work", required=True, help="the run's WORK_HOME, such as build/lane/main")
    parser.add_argument("--spef", help="extracted parasitics of 6_final, default: 6_final.spef of the run")
    parser.add_argument("--sdc", help="sign-off SDC, default: constraints/DESIGN_func.sdc")
    parser.add_argument("--views", help=f"the lane's views, for the top, default: {LANE_VIEWS.relative_to(ROOT)}")
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()

    results = pathlib.Path(args.flow_work).resolve() / "results/asap7" / args.design / "base"
    spef = pathlib.Path(args.spef) if args.spef else results / "6_final.spef"
    signoff_sdc = pathlib.Path(args.sdc) if args.sdc else ROOT / f"constraints/{args.design}_func.sdc"
    databases = {stage: results / f"{name}.odb" for stage, name in DATABASES.items()}
    constraints = {stage: results / f"{name}.sdc" for stage, name in DATABASES.items()}
    constraints["final"] = signoff_sdc
    views = {corner: [] for corner in VIEW_CORNERS}
    if args.design == "rfib":
        folder = pathlib.Path(args.views) if args.views else LANE_VIEWS
        views = {corner: [folder / f"rfib_lane_{view}.lib"] for corner, view in VIEW_CORNERS.items()}
    for path in [spef, *databases.values(), *constraints.values(), *views["SS"], *views["FF"]]:
        if not path.is_file():
            fail(f"no {path}")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Timing with any other RC than the run's would measure a loss that the
    # flow never saw
    rc_file, rc_logged = rc_fit.run_rc_file(args.design, args.flow_work, work, RC_STAGES)

    def time_stage(check, stage, **extra):
        environment = {"MARGIN_STAGE": stage, "MARGIN_CHECK": CHECKS[check]["path"],
                       "MARGIN_DB": str(databases[stage]), "MARGIN_SDC": str(constraints[stage].resolve()),
                       "MARGIN_RC": str(rc_file.resolve()),
                       "MARGIN_OUT": str(work / f"{check}_{stage}.tsv"), "MARGIN_COUNT": str(args.count),
                       "LIBERTY": kit_liberty(CHECKS[check]["corner"], views[CHECKS[check]["corner"]]), **extra}
        log = work / f"{check}_{stage}.log"
        run_openroad(ROOT / "scripts/stage_margins.tcl", log=log, environment=environment)
        netlists[stage] = read_log(log, "NETLIST", r"cells (\d+) nets (\d+)")
        propagated, ideal = read_log(log, "CLOCKS", r"propagated (\d+) ideal (\d+)")
        clocks_seen[stage] = "ideal" if propagated == 0 else "propagated" if ideal == 0 else "mixed"
        return read_slacks(work / f"{check}_{stage}.tsv")

    netlists = {}
    clocks_seen = {}
    configured = flow_margins(args.design)
    failures = []
    margins = {}
    lines = [f"{args.design} from {args.flow_work}",
             f"stages timed with their own SDC from the results folder and {rc_file}, as the run's {rc_logged},",
             f"sign-off with {signoff_sdc} and {spef}", ""]
    details = []
    for check, setting in CHECKS.items():

        # worst endpoints at sign-off
        final, final_rows = time_stage(check, "final", MARGIN_SPEF=str(spef.resolve()))
        worst = sorted(final, key=final.get)[:args.count]
        if len(worst) < min(args.count, 50):
            fail(f"only {len(worst)} constrained {check} endpoints at sign-off")
        endpoints = work / f"{check}_endpoints.txt"
        endpoints.write_text("".join(f"{name}\t{final_rows[name]['start']}\n" for name in worst))
        classes = {name: endpoint_class(args.design, name, final_rows[name]["cell"]) for name in worst}
        lines += [f"{check} at {setting['corner']}: {len(worst)} worst endpoints at sign-off, "
                  f"worst slack {final[worst[0]]:.1f} ps",
                  "stage   clocks      matched  loss p50  loss p90  loss p100  margin  flow's  max |gap|"]
        split = []

        # loss of each stage on those endpoints
        for stage in setting["stages"]:
            slacks, rows = time_stage(check, stage, MARGIN_ENDPOINTS=str(endpoints))
            matched = [name for name in worst if name in slacks]
            if len(matched) < 0.9 * len(worst):
                fail(f"{check} {stage}: only {len(matched)} of {len(worst)} endpoints found")
            loss = {name: slacks[name] - final[name] for name in matched}
            values = numpy.array(list(loss.values()))
            margin = max(0.0, float(values.max()))
            margins[check, stage] = margin
            gap = float(numpy.abs(values).max())
            variable = FLOW_MARGINS[args.design].get((check, stage))
            flow = configured.get((check, stage))
            p50, p90, p100 = percentiles(values)
            lines.append(f"{stage:6}  {clocks_seen[stage]:10}  {len(matched):7}  {p50:8.1f}  {p90:8.1f}  {p100:9.1f}  "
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
            clock_loss = {}
            for name in matched:
                stage_clock = clock_part(check, rows[name]["signoff_launch"], rows[name]["capture"])
                final_clock = clock_part(check, final_rows[name]["launch"], final_rows[name]["capture"])
                if stage_clock is not None and final_clock is not None:
                    clock_loss[name] = stage_clock - final_clock
            if len(clock_loss) < 0.99 * len(matched):
                failures.append(f"{check} {stage}: clock arrivals found on only {len(clock_loss)} of "
                                f"{len(matched)} endpoints")
            data_loss = {name: loss[name] - clock_loss[name] for name in clock_loss}
            if clock_loss:
                clock_values = percentiles(numpy.array(list(clock_loss.values())))
                data_values = percentiles(numpy.array(list(data_loss.values())))
                split.append(f"{stage:6}  {len(clock_loss):5}  " + "  ".join(f"{value:7.1f}" for value in clock_values)
                             + "  " + "  ".join(f"{value:7.1f}" for value in data_values))

            # every endpoint's figures, for a closer look
            table = work / f"loss_{check}_{stage}.tsv"
            ranked = sorted(matched, key=loss.get, reverse=True)
            table.write_text("endpoint\tloss\tclock\tdata\tclass\tstage_start\tsignoff_start\n" + "".join(
                f"{name}\t{loss[name]:.1f}\t{clock_loss.get(name, math.nan):.1f}\t{data_loss.get(name, math.nan):.1f}"
                f"\t{classes[name]}\t{rows[name]['start']}\t{final_rows[name]['start']}\n" for name in ranked))

            # classes of the largest losses, then the largest one by one
            top = ranked[:max(1, round(CLASS_SHARE * len(ranked)))]
            groups = collections.defaultdict(list)
            for name in top:
                groups[classes[name]].append(name)
            details += [f"{check} {stage}: classes of the {len(top)} largest losses "
                        f"(at least {loss[top[-1]]:.1f} ps)",
                        "count  loss max  clock p50  data p50  class; example endpoint"]
            for label, members in sorted(groups.items(), key=lambda item: (-len(item[1]), -loss[item[1][0]])):
                clocks = [clock_loss[name] for name in members if name in clock_loss]
                datas = [data_loss[name] for name in members if name in data_loss]
                clock_text = f"{numpy.median(clocks):9.1f}" if clocks else f"{'-':>9}"
                data_text = f"{numpy.median(datas):8.1f}" if datas else f"{'-':>8}"
                details.append(f"{len(members):5}  {loss[members[0]]:8.1f}  {clock_text}  {data_text}  "
                               f"{label}; {members[0]}")
            details += [f"{check} {stage}: {LISTED} largest losses",
                        "   loss    clock     data  endpoint (class)"]
            for name in ranked[:LISTED]:
                clock_text = f"{clock_loss[name]:7.1f}" if name in clock_loss else f"{'-':>7}"
                data_text = f"{data_loss[name]:7.1f}" if name in data_loss else f"{'-':>7}"
                details.append(f"{loss[name]:7.1f}  {clock_text}  {data_text}  {name} ({classes[name]})")
            details.append("")

        lines.append(f"{check} loss split into clock arrivals and data path")
        lines.append("stage   split  clock p50  p90     p100     data p50  p90     p100")
        lines += split
        lines.append("")

    # Clocks must be ideal at placement and propagated from the tree on, as
    # the flow ran them. Anything else means the wrong SDC was read.
    expected = {"place": "ideal", "cts": "propagated", "grt": "propagated", "final": "propagated"}
    for stage, seen in clocks_seen.items():
        if seen != expected[stage]:
            failures.append(f"{stage} timed with {seen} clocks, the flow ran it with {expected[stage]} ones")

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
    (work / "stage_margins.rpt").write_text("\n".join(lines + details) + "\n")
    print("\n".join(lines + details))
    print(f"margins for the flow in {work / 'margins.mk'}, every endpoint's loss in {work}/loss_*.tsv")

    summary = ", ".join(f"{check} {stage} {margin:.1f}" for (check, stage), margin in margins.items())
    summary = f"{args.design} margins in ps (100th percentile of loss): {summary}"
    if failures:
        fail(f"{summary}; " + "; ".join(failures))
    print(f"PASS stage_margins: {summary}")


if __name__ == "__main__":
    main()
