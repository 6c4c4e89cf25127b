#!/usr/bin/env python3
"""Spare cells and the metal revision's ties at each stage of the layout, against the stage that placed them.

Exit status: 0 when every spare is at each stage as it was placed, 1 when one was lost, moved, resized, unfixed or
rewired, 2 when an input is missing or can't be read.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(dff|nand2|nor2|inv|buf|aoi22|oai22|xor2|tielo|tiehi)_?\d*$")
REVISION_LOW = re.compile(r"^u_ctrl_regs\.g_metal_revision\\?\[(\d)\\?\]\.u_tie$")
REVISION_HIGH = re.compile(r"^revision_tiehi_(\d)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
NOT_LOGIC = ("TAPCELL", "DECAP", "FILLER", "fakeram")
BUCKET = 10.0


def stop(message):
    print(f"spare census: FAIL {message}")
    sys.exit(2)


def read_def(path):
    if not os.path.isfile(path):
        stop(f"no DEF {path}")
    components, nets, units = {}, {}, None
    section, statement, wiring = None, "", False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and UNITS.match(stripped):
                units = int(UNITS.match(stripped).group(1))
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None or not stripped:
                continue
            # a net's wiring is not read, only its pins ahead of it
            if section == "nets" and stripped.startswith("+"):
                wiring = True
            if not wiring:
                statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            wiring = False
            statement = statement.strip()
            if section == "components":
                match = COMPONENT.match(statement)
                if not match:
                    stop(f"{path}: unparsed component: {statement[:80]}")
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
                components[name] = (master, status, x and int(x), y and int(y), orient)
            else:
                if not statement.startswith("-"):
                    stop(f"{path}: unparsed net: {statement[:80]}")
                head = statement[1:].split("+", 1)[0].split(None, 1)
                nets[head[0]] = PIN_PAIR.findall(head[1]) if len(head) > 1 else []
            statement = ""
    if not components or not nets or units is None:
        stop(f"{path}: no components, nets or units")
    return components, nets, units


def pins_of(nets):
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    return net_of


def spare_function(name):
    match = SPARE.match(name)
    return match.group(2) if match else None


def census(components):
    spares = {n: c for n, c in components.items() if SPARE.match(n) or REVISION_HIGH.match(n)}
    return spares


def main():
    parser = argparse.ArgumentParser(description="spare cells at each layout stage")
    parser.add_argument("defs", nargs="+", help="stage DEFs, the one that placed the spares first")
    parser.add_argument("--distances", action="store_true", help="distance from each standard cell of the last "
                        "DEF to the nearest spare of each function")
    args = parser.parse_args()

    problems = []
    first = None
    rows = []
    for path in args.defs:
        stage = os.path.basename(path).rsplit(".", 1)[0]
        components, nets, units = read_def(path)
        net_of = pins_of(nets)
        spares = census(components)
        functions = Counter(spare_function(n) or "revision_tiehi" for n in spares)
        if first is None:
            first = (stage, spares)
            if not spares:
                problems.append(f"{stage}: no spare cells")
        else:
            for name, cell in first[1].items():
                if name not in spares:
                    problems.append(f"{stage}: {name} is gone")
                elif spares[name][0] != cell[0]:
                    problems.append(f"{stage}: {name} is {spares[name][0]}, placed as {cell[0]}")
                elif spares[name][2:] != cell[2:]:
                    problems.append(f"{stage}: {name} moved from {cell[2:]} to {spares[name][2:]}")
            for name in spares:
                if name not in first[1]:
                    problems.append(f"{stage}: {name} was not placed at {first[0]}")
        unfixed = [n for n, c in spares.items() if c[1] != "FIXED"]
        problems += [f"{stage}: {n} is {spares[n][1]}, not FIXED" for n in unfixed[:5]]

        # every spare input on its group's low tie, and nothing else on that tie
        rewired = 0
        spare_pins = defaultdict(list)
        for (inst, pin), net in net_of.items():
            if inst in spares:
                spare_pins[inst].append((pin, net))
        for name in spares:
            match = SPARE.match(name)
            if not match:
                continue
            tie = f"spare_{match.group(1)}_tie0"
            for pin, net in spare_pins[name]:
                if pin in ("QN", "Y", "H", "L", "CON", "SN"):
                    continue
                if net != tie:
                    rewired += 1
                    if rewired <= 5:
                        problems.append(f"{stage}: {name}/{pin} is on {net}, not {tie}")
        for net, pins in nets.items():
            if re.match(r"^spare_\d+_tie0$", net):
                strangers = [f"{i}/{p}" for i, p in pins if not SPARE.match(i)]
                if strangers:
                    problems.append(f"{stage}: {net} also feeds {strangers[0]}")

        # each revision bit: a low tie that feeds one gate on a net of its own, its high twin beside it
        lows = {int(REVISION_LOW.match(n).group(1)): n for n in components if REVISION_LOW.match(n)}
        highs = {int(REVISION_HIGH.match(n).group(1)): n for n in components if REVISION_HIGH.match(n)}
        for bit in range(8):
            if bit not in lows or bit not in highs:
                problems.append(f"{stage}: revision bit {bit} lacks its low or its high tie")
                continue
            net = net_of.get((lows[bit], "L"))
            loads = [(i, p) for i, p in nets.get(net, []) if i != lows[bit]]
            if net is None or len(loads) != 1 or components.get(loads[0][0], ("",))[0].startswith(("BUF", "HB")):
                problems.append(f"{stage}: revision bit {bit} net {net} has loads {loads}")
            low, high = components[lows[bit]], components[highs[bit]]
            if low[2] is None or high[2] is None or abs(low[2] - high[2]) > 2 * units or low[3] != high[3]:
                problems.append(f"{stage}: revision bit {bit} high tie is not beside its low tie")
        rows.append((stage, len(spares), functions))

    names = sorted({f for _, _, functions in rows for f in functions})
    print("spare census: " + " ".join(f"{n}" for n in ["stage", "cells"] + names))
    for stage, count, functions in rows:
        print(f"spare census: {stage} {count} " + " ".join(str(functions[n]) for n in names))

    if args.distances:
        components, nets, units = read_def(args.defs[-1])
        spots = defaultdict(list)
        for name, cell in components.items():
            function = spare_function(name)
            if function and function not in ("tielo", "tiehi"):
                spots[function].append((cell[2] / units, cell[3] / units))
        cells = [(c[2] / units, c[3] / units) for n, c in components.items()
                 if c[2] is not None and not c[0].startswith(NOT_LOGIC) and not SPARE.match(n)
                 and not REVISION_HIGH.match(n)]
        for function in sorted(spots):
            buckets = defaultdict(list)
            for sx, sy in spots[function]:
                buckets[(int(sx // BUCKET), int(sy // BUCKET))].append((sx, sy))
            worst, worst_cell = 0.0, None
            for x, y in cells:
                column, line = int(x // BUCKET), int(y // BUCKET)
                nearest, ring = math.inf, 0
                # a spare in ring r is at least (r - 1) buckets away
                while ring < 40 and nearest > (ring - 1) * BUCKET:
                    for dx in range(-ring, ring + 1):
                        for dy in range(-ring, ring + 1):
                            if max(abs(dx), abs(dy)) != ring:
                                continue
                            for sx, sy in buckets.get((column + dx, line + dy), ()):
                                nearest = min(nearest, abs(x - sx) + abs(y - sy))
                    ring += 1
                if nearest > worst:
                    worst, worst_cell = nearest, (x, y)
            print(f"spare census: distance {function} {len(spots[function])} spares, farthest standard cell "
                  f"{worst:.1f} um (x plus y) at ({worst_cell[0]:.1f}, {worst_cell[1]:.1f})")

    for problem in problems[:40]:
        print(f"spare census: {problem}")
    if problems:
        print(f"spare census: FAIL {len(problems)} problems")
        sys.exit(1)
    print(f"spare census: PASS {rows[0][1]} spare cells unchanged over {len(rows)} stages")


if __name__ == "__main__":
    main()
