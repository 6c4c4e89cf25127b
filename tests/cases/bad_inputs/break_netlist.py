#!/usr/bin/env python3
"""Bad netlists for the project's own checks: a scan chain cut at one flop, a flop without its reset, or a
netlist with too many SLVT cells.

cut-chain ties the SI pin of one chain position to 0, so the chain behind it loads constants and its output
turns known too early. drop-reset connects a flop's D pin to its own QN, so no reset value ever reaches it.
slvt moves every RVT logic cell to its SLVT twin, which the cell list allows, so only the share is broken.
"""

import argparse
import re
import sys


def instance_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"break_netlist: no instance {name}")
    end = text.index(");", start) + 2
    return start, end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", block)
    if not match:
        sys.exit(f"break_netlist: no pin {pin} in {block[:80]}")
    return match


def chain_member(report, chain, position):
    members = []
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain" and fields[1] == str(chain):
                members.append(re.sub(r"\\(.)", r"\1", fields[2]))
    if position >= len(members):
        sys.exit(f"break_netlist: chain {chain} has {len(members)} flops")
    return members[position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["cut-chain", "drop-reset", "slvt"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="the layout's chain report, for cut-chain")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=700)
    parser.add_argument("--flop", default="u_rec_out.port_valid_q[0]", help="start of a flop's name, for drop-reset")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.edit == "slvt":
        logic = re.compile(r"^(\s*)(?!(?:DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP))(\w+)_ASAP7_75t_R(\s)", re.M)
        text, count = logic.subn(r"\1\2_ASAP7_75t_SL\3", text)
        if count == 0:
            sys.exit("break_netlist: no RVT logic cell")
        print(f"break_netlist: {count} RVT logic cells moved to SLVT")
        with open(args.out, "w") as handle:
            handle.write(text)
        return

    if args.edit == "cut-chain":
        name = chain_member(args.chains, args.chain, args.position)
        start, end = instance_span(text, name)
        block = text[start:end]
        match = pin_net(block, "SI")
        block = block[:match.start()] + ".SI(1'b0)" + block[match.end():]
        print(f"break_netlist: SI of {name} (chain {args.chain}, flop {args.position}) tied to 0")
    else:
        found = re.search(r"\\" + re.escape(args.flop) + r"\S*\s", text)
        if not found:
            sys.exit(f"break_netlist: no flop {args.flop}")
        name = found.group(0)[1:].strip()
        start, end = instance_span(text, name)
        block = text[start:end]
        qn = pin_net(block, "QN").group(1).strip()
        match = pin_net(block, "D")
        block = block[:match.start()] + f".D({qn} )" + block[match.end():]
        print(f"break_netlist: D of {name} joined to its QN {qn}")

    with open(args.out, "w") as handle:
        handle.write(text[:start] + block + text[end:])


if __name__ == "__main__":
    main()
