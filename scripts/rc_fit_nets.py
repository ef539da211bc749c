# Wire length by layer and via count by cut for every net, run in openroad -python
#
# usage: openroad -python -exit scripts/rc_fit_nets.py DB TSV [SPEF]
#        openroad -python -exit scripts/rc_fit_nets.py --global DB TSV
# The first form measures the routed wires and, with SPEF, extracts them with
# the platform's rcx rules. The second measures what estimate_parasitics
# -global_routing puts on each layer, with the Liberty files in $LIBERTY.

import os
import re
import sys
import tempfile

import odb
from openroad import Design, Tech

LAYERS = [f"M{level}" for level in range(1, 10)]
CUTS = [f"V{level}" for level in range(1, 9)]
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}


def route_lengths(wire, microns):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break

        # a new path or branch starts from its next point
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            layer = decoder.getLayer().getName()
            if previous is not None and previous[2] == layer and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / microns
            previous = (point[0], point[1], layer)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            cut = "V" + bottom[1:]
            if cut in vias:
                vias[cut] += 1
            if previous is not None:
                previous = (previous[0], previous[1], decoder.getLayer().getName())
    return lengths, vias


def spef_totals(path):
    """Total capacitance and the sum of all resistors of each net, in the SPEF's own units."""
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = "net"
                net = re.sub(r"\\(.)", r"\1", names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]), 0.0]
            elif key == "*RES":
                section = "res"
            elif key in ("*PORTS", "*CAP", "*CONN", "*END"):
                section = None
            elif section == "map" and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res" and len(fields) == 4:
                totals[net][1] += float(fields[3])
    return totals


def global_lengths(design, block, table):
    """Length per layer and vias per cut of each net's global-route estimate.

    Each pass gives one layer a capacitance of 1 per um and the cut above it a
    resistance of 1 per via, with every other value zero, so the estimate's
    total capacitance is the net's length on that layer and its resistance
    the number of those vias. A last pass measures the placement estimate's
    Steiner length, which set_wire_rc scales.
    """
    tech = block.getDataBase().getTech()
    layers = [name for name in LAYERS if tech.findLayer(name) is not None]
    cuts = [name for name in CUTS if tech.findLayer(name) is not None]
    lengths = {}
    vias = {}
    kinds = {re.sub(r"\\(.)", r"\1", net.getName()): net.getSigType().lower() for net in block.getNets()
             if net.getSigType() in ("SIGNAL", "CLOCK")}

    with tempfile.TemporaryDirectory() as scratch:
        spef = os.path.join(scratch, "pass.spef")
        for index, layer in enumerate(layers):
            for other in layers:
                design.evalTclString(f"set_layer_rc -layer {other} -resistance 0 -capacitance "
                                     f"{1 if other == layer else 0}")
            cut = f"V{index + 1}"
            for other in cuts:
                design.evalTclString(f"set_layer_rc -via {other} -resistance {1 if other == cut else 0}")
            design.evalTclString(f"estimate_parasitics -global_routing -spef_file {spef}")
            for name, (cap, res) in spef_totals(spef).items():
                lengths.setdefault(name, dict.fromkeys(LAYERS, 0.0))[layer] = cap
                vias.setdefault(name, dict.fromkeys(CUTS, 0))[cut] = round(res) if cut in cuts else 0

        for kind in ("signal", "clock"):
            design.evalTclString(f"set_wire_rc -{kind} -resistance 0 -capacitance 1")
        design.evalTclString(f"estimate_parasitics -placement -spef_file {spef}")
        steiner = {name: cap for name, (cap, res) in spef_totals(spef).items()}

    estimated = 0
    with open(table, "w") as out:
        out.write("\t".join(["net", "kind", "length"] + LAYERS + CUTS + ["steiner"]) + "\n")
        for name, per_layer in lengths.items():
            total = sum(per_layer.values())
            if name not in kinds or total == 0:
                continue
            estimated += 1
            fields = [name, kinds[name], f"{total:.3f}"]
            fields += [f"{per_layer[layer]:.3f}" for layer in LAYERS]
            fields += [str(vias[name][cut]) for cut in CUTS]
            fields.append(f"{steiner.get(name, 0.0):.3f}")
            out.write("\t".join(fields) + "\n")
    print(f"rc_fit_nets: {estimated} nets with global-route wire in {block.getName()}")
    if estimated == 0:
        sys.exit("rc_fit_nets: no global routes in the database")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--global":
        database, table = sys.argv[2], sys.argv[3]
        if not os.path.isfile(database):
            sys.exit(f"rc_fit_nets: no database {database}")
        tech = Tech()
        design = Design(tech)
        for path in os.environ.get("LIBERTY", "").split():
            design.evalTclString(f"read_liberty {path}")
        design.readDb(database)
        global_lengths(design, design.getBlock(), table)
        return

    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -python -exit rc_fit_nets.py [--global] DB TSV [SPEF]")
    database, table = sys.argv[1], sys.argv[2]
    if not os.path.isfile(database):
        sys.exit(f"rc_fit_nets: no database {database}")

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    microns = block.getDbUnitsPerMicron()

    routed = 0
    with open(table, "w") as out:
        out.write("\t".join(["net", "kind", "length"] + LAYERS + CUTS) + "\n")
        for net in block.getNets():
            if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
                continue
            lengths, vias = route_lengths(net.getWire(), microns)
            total = sum(lengths.values())
            if total == 0:
                continue
            routed += 1
            fields = [net.getName(), net.getSigType().lower(), f"{total:.3f}"]
            fields += [f"{lengths[layer]:.3f}" for layer in LAYERS]
            fields += [str(vias[cut]) for cut in CUTS]
            out.write("\t".join(fields) + "\n")
    print(f"rc_fit_nets: {routed} routed nets of {len(block.getNets())} in {database}")
    if routed == 0:
        sys.exit("rc_fit_nets: the database has no routed signal nets")

    # extraction with the rules that the flow and sign-off use
    if len(sys.argv) == 4:
        rules = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/rcx_patterns.rules")
        # The rules hold no via resistance, so each cut gets the kit's value
        # in ohms, as sign-off gives it, whatever the flow left in the database.
        for cut, ohms in CUT_OHMS.items():
            layer = block.getDataBase().getTech().findLayer(cut)
            if layer is not None:
                layer.setResistance(ohms)
        design.evalTclString("define_process_corner -ext_model_index 0 X")
        design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
        design.evalTclString(f"write_spef {sys.argv[3]}")


main()
