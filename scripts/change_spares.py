#!/usr/bin/env python3
"""Spare cells of a metal-only change against the release's floorplan.

A spare that the change takes may be rewired, exactly as its description asks, and never moved; every other spare
and revision tie must be as the release placed it. Exit status: 0 when all holds, 1 on a problem, 2 when an input
is missing or can't be read.
"""

import argparse
import os
import re
import sys
from collections import Counter

from spare_census import REVISION_HIGH, REVISION_LOW, SPARE, census, pins_of, read_def, spare_function

TAKEN = re.compile(r"^spare: (gate|register) (\S+) on (spare_(\d+)_\w+), .*?(?:clock leaf (\S+))?$")
REPORT_COUNT = re.compile(r"^spares: (\w+) +(\d+) free before, +(\d+) taken, +(\d+) left$")
OUTPUTS = ("Y", "QN", "H", "L")


def stop(message):
    print(f"spare census: FAIL {message}")
    sys.exit(2)


def plain(name):
    return name.replace("\\", "") if name else name


def read_description(path):
    if not os.path.isfile(path):
        stop(f"no description {path}")
    cells, ties = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] in ("gate", "register"):
                pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                cells[words[1]] = (words[0], words[2], pins)
            elif words[0] == "connect" and REVISION_HIGH.match(words[1].split("/")[0]):
                ties[words[1].split("/")[0]] = words[2]
    if not cells and not ties:
        stop(f"{path}: no gate, register or revision tie")
    return cells, ties


def read_report(path):
    if not os.path.isfile(path):
        stop(f"no spare report {path}")
    taken, counts = {}, {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = TAKEN.match(line)
            if match:
                kind, label, spare, group, leaf = match.groups()
                taken[spare] = (kind, label, group, leaf)
            elif REPORT_COUNT.match(line):
                function, before, used, left = REPORT_COUNT.match(line).groups()
                counts[function] = (int(before), int(used), int(left))
            elif line:
                stop(f"{path}: unparsed line: {line[:80]}")
    if not taken or not counts:
        stop(f"{path}: no taken spares or no counts")
    return taken, counts


def main():
    parser = argparse.ArgumentParser(description="spare cells of a metal-only change")
    parser.add_argument("release", help="the release's floorplan DEF, which placed the spares")
    parser.add_argument("change", help="the change's routed DEF")
    parser.add_argument("--description", required=True, help="the change's ECO description")
    parser.add_argument("--report", required=True, help="the change's spare report, gate by spare")
    args = parser.parse_args()

    cells, tie_connects = read_description(args.description)
    taken, reported = read_report(args.report)
    release_components, release_nets, _ = read_def(args.release)
    change_components, change_nets, units = read_def(args.change)
    release_net_of = pins_of(release_nets)
    change_net_of = pins_of(change_nets)
    release_spares = census(release_components)
    change_spares = census(change_components)
    problems = []

    # what the change takes: its spares by the report, the tie of a group whose gates ask for one, revision ties
    wanted = {}
    for spare, (kind, label, group, leaf) in taken.items():
        if label not in cells:
            problems.append(f"{spare} takes {kind} {label}, which the description lacks")
            continue
        function = cells[label][1]
        if spare_function(spare) != function:
            problems.append(f"{spare} is a {spare_function(spare)} spare, {label} asks for {function}")
        pins = {}
        for pin, net in cells[label][2].items():
            if pin == "clock":
                pins["CLK"] = leaf
            elif net in ("tie0", "tie1"):
                pins[pin] = f"spare_{group}_{net}"
            else:
                pins[pin] = net
        wanted[spare] = pins
        if "tie1" in cells[label][2].values():
            wanted[f"spare_{group}_tiehi"] = {"H": f"spare_{group}_tie1"}
    for label in cells:
        if label not in {t[1] for t in taken.values()}:
            problems.append(f"the description's {cells[label][0]} {label} is on no spare in the report")
    for tie, net in tie_connects.items():
        wanted[tie] = {"H": net}

    # placement: nothing gone, new, resized, moved or unfixed
    for name, cell in release_spares.items():
        if name not in change_spares:
            problems.append(f"{name} is gone")
        elif change_spares[name][0] != cell[0]:
            problems.append(f"{name} is {change_spares[name][0]}, placed as {cell[0]}")
        elif change_spares[name][2:] != cell[2:]:
            problems.append(f"{name} moved from {cell[2:]} to {change_spares[name][2:]}")
        elif change_spares[name][1] != "FIXED":
            problems.append(f"{name} is {change_spares[name][1]}, not FIXED")
    for name in change_spares:
        if name not in release_spares:
            problems.append(f"{name} was not placed at the release's floorplan")

    # wiring: a taken spare on the description's nets and its other pins as placed, every other spare as placed
    def pins_of_spares(net_of, spares):
        found = {name: {} for name in spares}
        for (inst, pin), net in net_of.items():
            if inst in found:
                found[inst][pin] = plain(net)
        return found

    release_pins = pins_of_spares(release_net_of, release_spares)
    change_pins = pins_of_spares(change_net_of, change_spares)
    rewired = 0
    for name in sorted(release_spares.keys() & change_spares.keys()):
        before, after = release_pins[name], change_pins[name]
        expected = dict(before)
        expected.update(wanted.get(name, {}))
        for pin in sorted(expected.keys() | after.keys()):
            if expected.get(pin) != after.get(pin):
                rewired += 1
                if rewired <= 20:
                    state = "taken" if name in wanted else "not taken"
                    problems.append(f"{name}/{pin} ({state}) is on {after.get(pin)}, should be on {expected.get(pin)}")
        if name in wanted and after == before:
            problems.append(f"{name} is taken by the change but wired as placed")
    for name in wanted:
        if name not in release_spares:
            problems.append(f"{name} is taken by the change but is no spare of the release")

    # a group's tie feeds spares alone
    for net, pins in change_nets.items():
        if re.match(r"^spare_\d+_tie[01]$", net):
            strangers = [f"{i}/{p}" for i, p in pins if i not in change_spares]
            if strangers:
                problems.append(f"{net} also feeds {strangers[0]}")

    # each revision bit on its low tie, or on its high tie where the description moves it there
    lows = {int(REVISION_LOW.match(n).group(1)): n for n in change_components if REVISION_LOW.match(n)}
    highs = {int(REVISION_HIGH.match(n).group(1)): n for n in change_components if REVISION_HIGH.match(n)}
    for bit in range(8):
        if bit not in lows or bit not in highs:
            problems.append(f"revision bit {bit} lacks its low or its high tie")
            continue
        driver = highs[bit] if highs[bit] in tie_connects else lows[bit]
        idle = lows[bit] if driver == highs[bit] else highs[bit]
        net = change_net_of.get((driver, "H" if driver == highs[bit] else "L"))
        loads = [(i, p) for i, p in change_nets.get(net, []) if i != driver]
        if net is None or len(loads) != 1 or change_components.get(loads[0][0], ("",))[0].startswith(("BUF", "HB")):
            problems.append(f"revision bit {bit} net {net} from {driver} has loads {loads}")
        idle_net = change_net_of.get((idle, "H" if idle == highs[bit] else "L"))
        idle_loads = [(i, p) for i, p in change_nets.get(idle_net, []) if i != idle]
        if idle_loads:
            problems.append(f"revision bit {bit}: {idle} still feeds {idle_loads}")
        low, high = change_components[lows[bit]], change_components[highs[bit]]
        if low[2] is None or high[2] is None or abs(low[2] - high[2]) > 2 * units or low[3] != high[3]:
            problems.append(f"revision bit {bit} high tie is not beside its low tie")

    # used and left by function
    functions = Counter(spare_function(n) or "revision_tiehi" for n in release_spares)
    used = Counter(spare_function(n) or "revision_tiehi" for n in wanted if n in release_spares)
    print(f"spare census: {'function':<15} {'release':>7} {'used':>5} {'left':>5}")
    for function in sorted(functions):
        left = functions[function] - used[function]
        print(f"spare census: {function:<15} {functions[function]:>7} {used[function]:>5} {left:>5}")
        if function in reported and reported[function] != (functions[function], used[function], left):
            problems.append(f"{function}: the report gives {reported[function]} as free, taken and left")
    for function in reported:
        if function not in functions:
            problems.append(f"the report counts {function}, which the release has no spare of")

    for problem in problems[:40]:
        print(f"spare census: {problem}")
    if problems:
        print(f"spare census: FAIL {len(problems)} problems")
        sys.exit(1)
    print(f"spare census: PASS {sum(used.values())} of {len(release_spares)} spare cells and revision ties taken "
          f"as the description asks, the other {len(release_spares) - sum(used.values())} as placed")


if __name__ == "__main__":
    main()
