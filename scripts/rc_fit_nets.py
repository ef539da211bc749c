# Routed wire length by layer and via count by cut for every net, run in openroad -python
#
# usage: openroad -python -exit scripts/rc_fit_nets.py DB TSV [SPEF]
# With SPEF, the database is also extracted with the platform's rcx rules.

import os
import sys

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


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -python -exit rc_fit_nets.py DB TSV [SPEF]")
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
