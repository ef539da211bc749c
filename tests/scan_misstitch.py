#!/usr/bin/env python3
"""Copy of a netlist with one scan chain stitched wrong: one flop skipped, or two flops swapped."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import INSTANCE, MODULE, PIN, net_name, trace_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["skip", "swap"], required=True)
    parser.add_argument("--position", type=int, default=500, help="flop in the chain that is skipped or swapped")
    parser.add_argument("--other", type=int, default=0, help="flop that a swap exchanges with the one at --position")
    args = parser.parse_args()

    order = trace_chains([args.netlist], args.module, [args.chain])[args.chain]
    if not 2 < args.position < len(order) - 1:
        sys.exit(f"position {args.position} is not inside chain {args.chain} of {len(order)} flops")
    if not (args.other == 0 or 0 < args.other < args.position - 1):
        sys.exit(f"--other {args.other} must be 0 or lie before --position and not next to it")
    text = args.netlist.read_text()
    body = next(match for match in MODULE.finditer(text) if match.group(1) == args.module)

    # scan input and output net of every flop of the chain
    scan_in = {}
    scan_out = {}
    for match in INSTANCE.finditer(text, body.start(2), body.end(2)):
        name = net_name(match.group(2))
        if name in order:
            connections = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            scan_in[name] = connections["SI"]
            scan_out[name] = connections["QN"]

    # New scan input of each flop that changes. A skipped flop keeps its
    # input, and the flop after it takes the same one. A swap exchanges the
    # flop at --other with the one at --position, so both sets of chain
    # neighbours change.
    position = args.position
    flop = order[position]
    if args.fault == "skip":
        changes = {order[position + 1]: scan_in[flop]}
    else:
        other = order[args.other]
        changes = {flop: scan_in[other], order[args.other + 1]: scan_out[flop],
                   other: scan_in[flop], order[position + 1]: scan_out[other]}

    edited = []
    last = 0
    for match in INSTANCE.finditer(text, body.start(2), body.end(2)):
        name = net_name(match.group(2))
        if name not in changes:
            continue
        # an escaped name needs the space that ends it
        net = changes[name] + (" " if changes[name].startswith("\\") else "")
        block, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({net})", match.group(0))
        if count != 1:
            sys.exit(f"no single SI pin on {name}")
        edited += [text[last:match.start()], block]
        last = match.end()
    edited.append(text[last:])
    args.copy.write_text("".join(edited))
    print(f"{args.fault} in chain {args.chain} of {args.module} at flop {position} ({flop}), "
          f"{len(changes)} scan inputs changed")


if __name__ == "__main__":
    main()
