#!/usr/bin/env python3
"""Fit per-layer wire RC to this block's extraction and write flow/kit/rc_table.tcl.

We extract a routed database with OpenRCX and the platform's rcx rules, and
measure each net's routed length on every layer. Each net's extracted
capacitance is then matched to the sum of its layer lengths times a capacitance
per um, in the least-squares sense on relative error, and likewise for
resistance. Signal and clock nets also get one value each for set_wire_rc.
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
LAYERS = [f"M{level}" for level in range(1, 8)]
CUTS = [f"V{level}" for level in range(1, 8)]
MIN_LENGTH = 20.0

# A layer that carries under 1% of the fitted wire keeps the kit's value,
# because its coefficient is then set by a handful of nets.
MIN_SHARE = 0.01

UNIT_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}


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


def read_nets(path):
    nets = {}
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        nets[row["net"]] = {
            "kind": row["kind"],
            "length": float(row["length"]),
            "layers": numpy.array([float(row[layer]) for layer in LAYERS]),
            "vias": numpy.array([float(row[cut]) for cut in CUTS]),
        }
    return nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--out", default=str(ROOT / "flow/kit/rc_table.tcl"))
    parser.add_argument("--run", help="run name for the header, default: the database's work folder")
    args = parser.parse_args()

    database = pathlib.Path(args.db).resolve()
    if not database.is_file():
        sys.exit(f"FAIL rc_fit: no routed database {database}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    run = args.run or run_name(database)

    # routed lengths and extraction
    run_openroad(ROOT / "scripts/rc_fit_nets.py", database, work / "nets.tsv", work / "extracted.spef",
                 log=work / "extract.log")
    nets = read_nets(work / "nets.tsv")
    extracted = read_spef(work / "extracted.spef")

    names = [name for name, net in nets.items()
             if net["length"] >= MIN_LENGTH and name in extracted and extracted[name][0] > 0]
    if len(names) < 50:
        sys.exit(f"FAIL rc_fit: only {len(names)} extracted nets over {MIN_LENGTH:.0f} um, too few to fit")
    lengths = numpy.array([nets[name]["layers"] for name in names])
    vias = numpy.array([nets[name]["vias"] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    clock = numpy.array([nets[name]["kind"] == "clock" for name in names])
    kit_layers, kit_vias = read_kit()

    # capacitance per layer, on relative error
    kit_cap = [kit_layers[layer][1] for layer in LAYERS]
    layer_cap, cap_free, share = fit_layers(lengths, cap, kit_cap, 1.0 / cap)

    # Resistance per layer. Via resistance stays the kit's, so it is taken off
    # the extracted total first.
    kit_res = [kit_layers[layer][0] for layer in LAYERS]
    via_res = vias @ numpy.array([kit_vias[cut] for cut in CUTS])
    wire_res = numpy.maximum(res - via_res, 1e-6)
    layer_res, res_free, _ = fit_layers(lengths, wire_res, kit_res, 1.0 / numpy.maximum(res, 1e-6))

    # what extraction itself gives a via, from wire and vias fitted together
    joint = numpy.hstack([lengths, vias])
    joint_fit, *_ = numpy.linalg.lstsq(joint / numpy.maximum(res, 1e-6)[:, None], numpy.ones(len(res)), rcond=None)
    via_report = "  ".join(f"{cut} {value * 1e3:.1f}" for cut, value in zip(CUTS, joint_fit[len(LAYERS):])
                           if vias[:, CUTS.index(cut)].sum() > 0)

    # one value for each kind of net, per um of routed wire
    total = lengths.sum(axis=1)
    kinds = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        if chosen.sum() < 10:
            kinds[kind] = None
            continue
        ratio_cap = total[chosen] / cap[chosen]
        ratio_res = total[chosen] / numpy.maximum(wire_res[chosen], 1e-6)
        kinds[kind] = (ratio_res.sum() / (ratio_res ** 2).sum(), ratio_cap.sum() / (ratio_cap ** 2).sum(),
                       int(chosen.sum()))

    # fit quality on the same nets
    cap_error = (lengths @ layer_cap - cap) / cap
    res_error = (lengths @ layer_res + via_res - res) / numpy.maximum(res, 1e-6)
    kit_error = (lengths @ numpy.array(kit_cap) - cap) / cap
    within = lambda error: 100.0 * (numpy.abs(error) <= 0.10).mean()

    lines = [
        f"# Generated by scripts/rc_fit.py from {run} ({database.name}). Do not edit.",
        f"# Fitted to OpenRCX with rcx_patterns.rules on {len(names)} nets over {MIN_LENGTH:.0f} um",
        f"# ({int(clock.sum())} clock). Resistance in kohm/um, capacitance in fF/um.",
        f"# Capacitance within 10%: {within(cap_error):.1f}% of nets (kit table {within(kit_error):.1f}%).",
        f"# Resistance within 10%: {within(res_error):.1f}% of nets.",
    ]
    report = ["layer  share  kit_r      fit_r      kit_c      fit_c"]
    for index, layer in enumerate(LAYERS):
        note = ""
        if index not in cap_free or index not in res_free:
            note = "kit value kept, too little wire to fit"
            lines.append(f"# {layer}: {note}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_res[index]:.5e} "
                     f"-capacitance {layer_cap[index]:.5e}")
        report.append(f"{layer:5}  {100 * share[index]:5.1f}  {kit_res[index]:.3e}  {layer_res[index]:.3e}  "
                      f"{kit_cap[index]:.3e}  {layer_cap[index]:.3e}  {note}")
    for kind, values in kinds.items():
        if values is None:
            lines.append(f"# too few {kind} nets to fit set_wire_rc -{kind}, the kit's stands")
            continue
        lines.append(f"set_wire_rc -{kind} -resistance {values[0]:.5e} -capacitance {values[1]:.5e}")
        report.append(f"{kind:6} nets {values[2]:6}  r {values[0]:.3e}  c {values[1]:.3e}")

    report.append(f"via resistance implied by extraction, ohm: {via_report} (the kit's stand)")

    out = pathlib.Path(args.out)
    out.write_text("\n".join(lines) + "\n")
    (work / "rc_fit.rpt").write_text("\n".join(report + lines) + "\n")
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
