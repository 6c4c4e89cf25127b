#!/usr/bin/env python3
"""Write the chain table of the scan shift testbench from the layout's chain report and its netlist.

Exit status: 0 when the table is written, 2 when an input is missing or disagrees with the other.
"""

import argparse
import os
import re
import sys
from collections import Counter

REPORT_FLOP = re.compile(r"^chain (\d+) (\S+) (\w+)$")
REPORT_LOCKUP = re.compile(r"^chain (\d+) lockup (\S+) (\w+) to (\w+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def stop(message):
    print(f"scan_chains: {message}")
    sys.exit(2)


def plain_name(report_name):
    # the report escapes brackets that belong to a name
    return re.sub(r"\\(.)", r"\1", report_name)


def read_report(path):
    if not os.path.isfile(path):
        stop(f"no chain report {path}: the layout has not stitched the chains yet")
    chains = {}
    lockups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            lockup = REPORT_LOCKUP.match(line)
            flop = REPORT_FLOP.match(line)
            if lockup:
                lockups.setdefault(int(lockup.group(1)), []).append(plain_name(lockup.group(2)))
            elif flop:
                chains.setdefault(int(flop.group(1)), []).append((plain_name(flop.group(2)), flop.group(3)))
            else:
                stop(f"{path}:{number}: unread line: {line}")
    if not chains:
        stop(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        stop(f"{path}: chains are not numbered from 0: {sorted(chains)}")
    return [chains[c] for c in range(len(chains))], lockups


def read_netlist(path):
    if not os.path.isfile(path):
        stop(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name[1:] if name.startswith("\\") else name] = master
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the layout's chain report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-cells", default="SDF*", help="masters of scan flops, * at the end only")
    parser.add_argument("--macros", default="fakeram7_*")
    args = parser.parse_args()

    chains, lockups = read_report(args.chains)
    cells = read_netlist(args.netlist)
    scan_prefix = args.scan_cells.rstrip("*")
    macro_prefix = args.macros.rstrip("*")

    # every reported flop is a scan flop of the netlist, and every scan flop is on a chain
    seen = Counter()
    for c, chain in enumerate(chains):
        for name, _ in chain:
            master = cells.get(name)
            if master is None:
                stop(f"chain {c}: {name} is not in {args.netlist}")
            if not master.startswith(scan_prefix):
                stop(f"chain {c}: {name} is a {master}, not a scan flop")
            seen[name] += 1
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        stop(f"{len(twice)} flops stand on more than one chain position, such as {twice[0]}")
    # spare registers stay out of the chains until a metal change uses them
    unchained = [name for name, master in cells.items()
                 if master.startswith(scan_prefix) and name not in seen and not name.startswith("spare_")]
    if unchained:
        stop(f"{len(unchained)} scan flops of the netlist are on no chain, such as {unchained[0]}")
    for c, names in lockups.items():
        for name in names:
            if name not in cells:
                stop(f"chain {c}: lockup latch {name} is not in {args.netlist}")
    macros = sum(1 for master in cells.values() if master.startswith(macro_prefix))

    lengths = [len(chain) for chain in chains]
    lines = [
        f"// written by scripts/scan_chains.py from {args.chains} and {args.netlist}",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int MACROS = {macros};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int LOCKUPS [CHAINS] = '{" + ", ".join(str(len(lockups.get(c, []))) for c in range(len(chains))) + "};",
        "",
        "// each flop's output, in chain order from scan_in",
        "wire [MAX_LENGTH-1:0] chain_state [CHAINS];",
    ]
    for c, chain in enumerate(chains):
        for position, (name, _) in enumerate(chain):
            lines.append(f"assign chain_state[{c}][{position}] = dut.\\{name} .QN;")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(names) for names in lockups.values())} lockup latches, {macros} macros")


if __name__ == "__main__":
    main()
