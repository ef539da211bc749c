#!/usr/bin/env python3
"""Fit one level's layer RC so that the global-route estimate matches extraction, and write its table.

The quantity fitted is the one the flow repairs with and the wire-capacitance
target compares: estimate_parasitics -global_routing on the global-routed
database, against OpenRCX with the platform's rcx rules on the routed
database of the same run. rc_fit_nets.py measures how much wire the estimate
puts on each layer of every net, which makes the estimate linear in the
table. The capacitance per layer is then chosen to put the most nets over
20 um within 10% of extraction, starting from a least-squares fit, and the
resistance per layer by least squares on relative error. set_wire_rc, which
only the placement estimate reads, is fitted on Steiner length, once for
signal nets and once for clock nets.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_TABLE = FLOW_HOME / "platforms/asap7/setRC.tcl"
LEVELS = ("rfib_lane", "rfib")
LAYERS = [f"M{level}" for level in range(1, 8)]
CUTS = [f"V{level}" for level in range(1, 8)]
MIN_LENGTH = 20.0
TOLERANCE = 0.10

# A layer that carries under 1% of the fitted wire keeps the kit's value,
# because its coefficient is then set by a handful of nets.
MIN_SHARE = 0.01

UNIT_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}


RC_SOURCED = re.compile(r"^source (\S*/set_rc\S*\.tcl)\s*$", re.MULTILINE)
SOURCE_LINE = re.compile(r"^source\s+(\S+)$")
MANIFEST_COMMIT = re.compile(r"^[0-9a-f]{40}$")


def caller_fail(message):
    sys.exit(f"FAIL {pathlib.Path(sys.argv[0]).stem}: {message}")


def checkout_rc_file(level, work):
    """The level's RC file as this checkout's kit set-up writes it, placed in the scratch folder."""
    if level not in LEVELS:
        caller_fail(f"unknown level {level}")
    sources = [KIT_TABLE, ROOT / "flow/kit/rc_fit.tcl", ROOT / f"flow/kit/rc_{level}.tcl"]
    for source in sources:
        if not source.is_file():
            caller_fail(f"no {source}")
    path = pathlib.Path(work).resolve() / f"set_rc_{level}.tcl"
    path.write_text("".join(f"source {source}\n" for source in sources))
    return path


def run_commit(build, clone):
    """Commit of the clone that built a run, from the run's own hand-off manifests."""
    commits = set()
    for manifest in build.glob("handoff/*/MANIFEST.tsv"):
        lines = manifest.read_text().splitlines()
        header = lines[0].split("\t") if lines else []
        if not {"command", "commit", "tree"} <= set(header):
            continue
        for line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            if f"{clone}/build/" in row.get("command", "") and row.get("tree") == "clean" \
                    and MANIFEST_COMMIT.match(row.get("commit", "")):
                commits.add(row["commit"])
    return commits


def run_text(path, build, clone):
    """What the run read at a path it sourced, and where that was found, or None.

    A path that still exists is read. One below the clone's build folder is
    looked up in the run's build folder, which may have moved. One elsewhere
    in the clone is taken from git at the commit that the run's manifests
    record for a clean tree, because the clone itself is usually gone.
    """
    if path.is_file():
        return path.read_text(), str(path)
    if clone and str(path).startswith(f"{clone}/build/"):
        moved = build / path.relative_to(f"{clone}/build")
        return (moved.read_text(), str(moved)) if moved.is_file() else None
    if clone and str(path).startswith(f"{clone}/"):
        commits = run_commit(build, clone)
        if len(commits) != 1:
            return None
        commit = commits.pop()
        relative = path.relative_to(clone)
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{relative}"],
                               capture_output=True, text=True)
        return (shown.stdout, f"{relative} at {commit[:12]}") if shown.returncode == 0 else None
    return None


def flatten(text, origin, build, clone, depth=0):
    """Tcl lines with every source line replaced by the file it reads, without comments and blank lines."""
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = SOURCE_LINE.match(line)
        if not match:
            lines.append(line)
            continue
        found = run_text(pathlib.Path(match.group(1)), build, clone) if depth < 4 else None
        if found is None:
            caller_fail(f"{origin} sources {match.group(1)}, which can no longer be read, "
                        f"so the RC that the run used cannot be compared")
        lines += flatten(found[0], found[1], build, clone, depth + 1)
    return lines


def run_rc_file(level, flow_work, work, stages=()):
    """This checkout's RC file for a level, once the run's stage logs show that the run used the same RC.

    load_design logs the RC file it sources in every stage log. The logs must
    name exactly one, the stages given must be among them, and its content,
    with every file it sources in turn, must equal this checkout's.
    """
    flow_work = pathlib.Path(flow_work).resolve()
    logs = flow_work / "logs/asap7" / level / "base"
    named = {}
    for log in sorted(logs.glob("*.log")):
        for path in RC_SOURCED.findall(log.read_text(errors="replace")):
            named.setdefault(path, []).append(log.stem)
    if not named:
        caller_fail(f"no stage log in {logs} sources a set_rc file")
    if len(named) > 1:
        caller_fail(f"the stage logs in {logs} source several RC files: "
                    + ", ".join(f"{path} ({len(stems)} logs)" for path, stems in named.items()))
    logged, stems = named.popitem()
    missing = [stage for stage in stages if stage not in stems]
    if missing:
        caller_fail(f"{logged} is not sourced in the logs of {' '.join(missing)}")

    # The run's build folder is the one that holds its work folder, whatever
    # the clone called it.
    build = next((folder for folder in flow_work.parents if folder.name == "build"), None)
    clone = logged.split("/build/")[0] if "/build/" in logged else None
    if build is None:
        caller_fail(f"{flow_work} is not inside a build folder")
    found = run_text(pathlib.Path(logged), build, clone)
    if found is None:
        caller_fail(f"the stage logs source {logged}, which can no longer be read, "
                    f"so the RC that the run used cannot be compared")
    used = flatten(found[0], found[1], build, clone)

    ours = checkout_rc_file(level, work)
    expected = flatten(ours.read_text(), str(ours), build, clone)
    if used != expected:
        first = next((index for index, pair in enumerate(zip(used, expected)) if pair[0] != pair[1]),
                     min(len(used), len(expected)))
        seen = used[first] if first < len(used) else "(end)"
        wanted = expected[first] if first < len(expected) else "(end)"
        caller_fail(f"the run sourced {logged} ({found[1]}), whose RC differs from this checkout's "
                    f"at line {first + 1} of {len(expected)}: run '{seen}', checkout '{wanted}'")
    print(f"RC of the run: {logged} in {len(stems)} stage logs, read from {found[1]}, "
          f"{len(used)} lines equal to this checkout's {ours}")
    return ours, logged


def run_openroad(script, *args, log, environment=None):
    """Run a Tcl script, or a Python one under openroad -python, on four threads."""
    python = ["-python"] if str(script).endswith(".py") else ["-no_init"]
    command = ["openroad", *python, "-no_splash", "-threads", "4", "-exit", str(script), *map(str, args)]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, **(environment or {})})
    if result.returncode != 0:
        caller = pathlib.Path(sys.argv[0]).stem
        sys.exit(f"FAIL {caller}: openroad stopped ({result.returncode}) on {pathlib.Path(script).name}, see {log}")


def kit_liberty(corner, extra=()):
    """The kit's cells at a corner (SS or FF) in every flavor, and the memories' typical views."""
    library = FLOW_HOME / "platforms/asap7/lib/NLDM"
    files = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group, release in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                               ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")):
            files.append(library / f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{release}")
    files += [library / f"{memory}.lib" for memory in ("fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64")]
    files += [pathlib.Path(path) for path in extra]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"FAIL {pathlib.Path(sys.argv[0]).stem}: missing Liberty {' '.join(missing)}")
    return " ".join(str(path) for path in files)


def run_name(database):
    """The flow's work folder, as a path under build/ where it lies there."""
    work = database.parents[4]
    build = (ROOT / "build").resolve()
    if build in work.parents:
        return str(pathlib.Path("build") / work.relative_to(build))
    return str(work)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    """Lengths of rc_fit_nets.py, by net name without escapes as read_spef gives them."""
    nets = {}
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        nets[unescape(row["net"])] = {
            "kind": row["kind"],
            "length": float(row["length"]),
            "layers": numpy.array([float(row[layer]) for layer in LAYERS]),
            "vias": numpy.array([float(row[cut]) for cut in CUTS]),
            "steiner": float(row.get("steiner", 0.0)),
        }
    return nets


def read_spef(path):
    """Total capacitance (fF) and total resistance (kohm) of each net."""
    names = {}
    totals = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = "net"
                net = unescape(names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]) * cap_scale, 0.0]
            elif key == "*RES":
                section = "res"
            elif key in ("*PORTS", "*CAP", "*CONN", "*END"):
                section = None
            elif section == "map" and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res" and len(fields) == 4:
                totals[net][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit(f"FAIL {pathlib.Path(sys.argv[0]).stem}: {path} has no SPEF units")
    return totals


def read_kit():
    layers = {}
    for match in re.finditer(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", KIT_TABLE.read_text()):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    vias = {}
    for match in re.finditer(r"set_layer_rc -via (V\d) -resistance (\S+)", KIT_TABLE.read_text()):
        vias[match.group(1)] = float(match.group(2))
    return layers, vias


def within(error):
    return 100.0 * (numpy.abs(error) <= TOLERANCE).mean()


def fit_layers(lengths, target, kit, weights):
    """Least squares of lengths @ x = target with rows weighted, layers below MIN_SHARE held at kit."""
    share = lengths.sum(axis=0) / lengths.sum()
    free = [index for index in range(len(LAYERS)) if share[index] >= MIN_SHARE]
    values = numpy.array(kit, dtype=float)
    while True:
        held = [index for index in range(len(LAYERS)) if index not in free]
        rest = target - lengths[:, held] @ values[held]
        matrix = lengths[:, free] * weights[:, None]
        solution, *_ = numpy.linalg.lstsq(matrix, rest * weights, rcond=None)
        if (solution > 0).all():
            values[free] = solution
            return values, free, share

        # a layer that comes out negative is too entangled with another to fit
        free = [index for index, value in zip(free, solution) if value > 0]


def most_within(lengths, target, values, free):
    """Scale one free layer at a time, or all together, to put the most nets within tolerance.

    The count is a step function, so a smooth window on the relative error
    breaks ties and keeps the search moving.
    """
    def score(candidate):
        error = (lengths @ candidate) / target - 1
        return within(error), (1 / (1 + (error / TOLERANCE) ** 8)).mean()

    values = numpy.array(values, dtype=float)
    current = score(values)
    factors = numpy.linspace(0.6, 1.6, 401)
    for _ in range(50):
        improved = False
        for index in [*free, None]:
            candidates = []
            for factor in factors:
                candidate = values.copy()
                if index is None:
                    candidate[free] *= factor
                else:
                    candidate[index] *= factor
                candidates.append((score(candidate), factor, candidate))
            result, _, candidate = max(candidates, key=lambda item: item[:2])
            if result > current:
                current, values, improved = result, candidate, True
        if not improved:
            break
    return values


def layer_medians(lengths, error):
    """Median error of the nets that have more than half their wire on each layer."""
    medians = {}
    dominant = lengths.argmax(axis=1)
    for index, layer in enumerate(LAYERS):
        chosen = (dominant == index) & (lengths[:, index] > 0.5 * lengths.sum(axis=1))
        if chosen.sum() >= 5:
            medians[layer] = (int(chosen.sum()), 100 * numpy.median(error[chosen]))
    return medians


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", "--db", dest="routed", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--level", choices=LEVELS, help="default: the design folder of the routed database")
    parser.add_argument("--grt", help="global-routed database of the same run, default: 5_1_grt.odb beside it")
    parser.add_argument("--liberty", nargs="*", default=[], help="views of hardened blocks, for the top")
    parser.add_argument("--extraction", help="folder with nets.tsv and extracted.spef of the routed database "
                        "from rc_fit_nets.py (such as a wire_cap_check work folder), to skip extraction")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--out", help="table to write, default: flow/kit/rc_LEVEL.tcl")
    parser.add_argument("--run", help="run name for the header, default: the database's work folder")
    args = parser.parse_args()

    routed = pathlib.Path(args.routed).resolve()
    grt = pathlib.Path(args.grt).resolve() if args.grt else routed.with_name("5_1_grt.odb")
    for path in (routed, grt):
        if not path.is_file():
            sys.exit(f"FAIL rc_fit: no database {path}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    level = args.level or routed.parent.parent.name
    if level not in LEVELS:
        sys.exit(f"FAIL rc_fit: {routed} is not under a level's design folder, give --level")
    out = pathlib.Path(args.out) if args.out else ROOT / f"flow/kit/rc_{level}.tcl"
    run = args.run or run_name(routed)

    # extraction of the routed wires
    if args.extraction:
        extraction = pathlib.Path(args.extraction)
        for name in ("nets.tsv", "extracted.spef"):
            if not (extraction / name).is_file():
                sys.exit(f"FAIL rc_fit: no {extraction / name}")
    else:
        extraction = work
        run_openroad(ROOT / "scripts/rc_fit_nets.py", routed, work / "nets.tsv", work / "extracted.spef",
                     log=work / "extract.log")
    nets = read_nets(extraction / "nets.tsv")
    extracted = read_spef(extraction / "extracted.spef")

    # what the estimates put on each layer
    run_openroad(ROOT / "scripts/rc_fit_nets.py", "--global", grt, work / "global.tsv", log=work / "global.log",
                 environment={"LIBERTY": kit_liberty("SS", args.liberty)})
    estimated = read_nets(work / "global.tsv")

    names = [name for name, net in nets.items()
             if net["length"] > MIN_LENGTH and name in extracted and extracted[name][0] > 0]
    missing = [name for name in names if name not in estimated]
    if len(names) < 50 or len(missing) > 0.01 * len(names):
        sys.exit(f"FAIL rc_fit: {len(names)} extracted nets over {MIN_LENGTH:.0f} um, "
                 f"{len(missing)} of them without a global route")
    names = [name for name in names if name not in missing]
    lengths = numpy.array([estimated[name]["layers"] for name in names])
    vias = numpy.array([estimated[name]["vias"] for name in names])
    steiner = numpy.array([estimated[name]["steiner"] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.maximum(numpy.array([extracted[name][1] for name in names]), 1e-6)
    clock = numpy.array([nets[name]["kind"] == "clock" for name in names])
    kit_layers, kit_vias = read_kit()

    # Capacitance per layer. The count has local maxima, so the search starts
    # from both the least-squares fit and the kit's values.
    kit_cap = [kit_layers[layer][1] for layer in LAYERS]
    start, cap_free, share = fit_layers(lengths, cap, kit_cap, 1.0 / cap)
    ends = [most_within(lengths, cap, values, cap_free) for values in (start, kit_cap)]
    layer_cap = max(ends, key=lambda values: within((lengths @ values - cap) / cap))

    # Resistance per layer. The estimate keeps the kit's via resistance, so
    # that part of its total is taken off the extracted total first.
    kit_res = [kit_layers[layer][0] for layer in LAYERS]
    via_res = vias @ numpy.array([kit_vias[cut] for cut in CUTS])
    wire_res = numpy.maximum(res - via_res, 1e-6)
    layer_res, res_free, _ = fit_layers(lengths, wire_res, kit_res, 1.0 / res)

    # Placement estimate, the median per um of Steiner tree, which keeps the
    # timing before global route unbiased. Resistance is the routed wire's
    # alone. The routed vias would add 20 to 40% to the sum of resistors,
    # mostly in pin-access stacks that lie in series with one sink only.
    routed_vias = numpy.array([nets[name]["vias"] for name in names])
    routed_wire_res = numpy.maximum(res - routed_vias @ numpy.array([kit_vias[cut] for cut in CUTS]), 1e-6)
    kinds = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        usable = chosen & (steiner > 0)
        if usable.sum() < 10:
            kinds[kind] = None
            continue
        per_um_res = numpy.median(routed_wire_res[usable] / steiner[usable])
        per_um_cap = numpy.median(cap[usable] / steiner[usable])
        placement_error = steiner[usable] * per_um_cap / cap[usable] - 1
        kinds[kind] = (per_um_res, per_um_cap, int(usable.sum()), within(placement_error))

    # fit quality on the same nets
    kit_error = (lengths @ numpy.array(kit_cap) - cap) / cap
    cap_error = (lengths @ layer_cap - cap) / cap
    res_error = (lengths @ layer_res + via_res - res) / res
    medians = layer_medians(lengths, cap_error)
    kit_medians = layer_medians(lengths, kit_error)
    clock_figure = (f"{within(cap_error[clock]):.1f}% of {int(clock.sum())} clock nets, "
                    f"median {100 * numpy.median(cap_error[clock]):+.1f}%") if clock.any() else "no clock nets"

    lines = [
        f"# Generated by scripts/rc_fit.py from {run} ({grt.name} against {routed.name}). Do not edit.",
        f"# Level {level}. Global-route estimate fitted to OpenRCX with rcx_patterns.rules on",
        f"# {len(names)} nets over {MIN_LENGTH:.0f} um. Resistance in kohm/um, capacitance in fF/um.",
        f"# Capacitance within 10%: {within(cap_error):.1f}% of nets (kit table {within(kit_error):.1f}%),",
        f"# {clock_figure}.",
        f"# Resistance within 10%: {within(res_error):.1f}% of nets.",
    ]
    report = [f"{len(names)} nets over {MIN_LENGTH:.0f} um, {int(clock.sum())} clock",
              "layer  share  kit_r      fit_r      kit_c      fit_c      nets  median_kit  median_fit"]
    for index, layer in enumerate(LAYERS):
        note = ""
        if index not in cap_free or index not in res_free:
            note = "kit value kept, too little wire to fit"
            lines.append(f"# {layer}: {note}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_res[index]:.5e} "
                     f"-capacitance {layer_cap[index]:.5e}")
        count, median = medians.get(layer, (0, float("nan")))
        report.append(f"{layer:5}  {100 * share[index]:5.1f}  {kit_res[index]:.3e}  {layer_res[index]:.3e}  "
                      f"{kit_cap[index]:.3e}  {layer_cap[index]:.3e}  {count:4}  "
                      f"{kit_medians.get(layer, (0, float('nan')))[1]:+9.1f}%  {median:+9.1f}%  {note}")
    for kind, values in kinds.items():
        if values is None:
            fallback = "-layer M5" if kind == "clock" else "kit value"
            lines.append(f"# too few {kind} nets to fit set_wire_rc -{kind}, {fallback} stands")
            if kind == "clock":
                lines.append("set_wire_rc -clock -layer M5")
            continue
        lines.append(f"set_wire_rc -{kind} -resistance {values[0]:.5e} -capacitance {values[1]:.5e}")
        report.append(f"placement {kind:6} nets {values[2]:5}  r {values[0]:.3e}  c {values[1]:.3e}  "
                      f"capacitance within 10%: {values[3]:.1f}%")
    report.append(f"capacitance within 10%: {within(cap_error):.1f}% (kit {within(kit_error):.1f}%), "
                  f"signal {within(cap_error[~clock]):.1f}%, {clock_figure}")
    report.append(f"resistance within 10%: {within(res_error):.1f}%")

    out.write_text("\n".join(lines) + "\n")
    (work / "rc_fit.rpt").write_text("\n".join(report + [""] + lines) + "\n")
    with open(work / "fit.tsv", "w") as table:
        table.write("net\tkind\testimate_um\textracted_ff\tfit_ff\tkit_ff\n")
        for index, name in enumerate(names):
            table.write(f"{name}\t{nets[name]['kind']}\t{lengths[index].sum():.1f}\t{cap[index]:.3f}\t"
                        f"{lengths[index] @ layer_cap:.3f}\t{lengths[index] @ numpy.array(kit_cap):.3f}\n")
    print("\n".join(report))
    print(f"wrote {out}")

    # The fit must at least do better than the kit's table on the same wires
    figure = (f"capacitance within 10% on {within(cap_error):.1f}% of {len(names)} nets "
              f"(kit table {within(kit_error):.1f}%), resistance {within(res_error):.1f}%")
    if within(cap_error) < within(kit_error):
        sys.exit(f"FAIL rc_fit: {figure}")
    print(f"PASS rc_fit: {figure}")


if __name__ == "__main__":
    main()
