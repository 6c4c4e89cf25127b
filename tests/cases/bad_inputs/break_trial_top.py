#!/usr/bin/env python3
"""Bad routed DEFs of the trial top: cut keeps only the first piece of the first net routed in several, stray
lays a copy of the second routed net's wiring, which ends on its block pin, into the first routed net, and crowd
moves the first net routed by one upright wire alone sideways by three quarters of a track, 12 nm from its own pin
on M5."""

import argparse
import sys


def nets(lines):
    """Start and end line of every routed net of the NETS section, in order."""
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    found = []
    first = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:1] == ["END"]:
            break
        if words[:1] == ["-"]:
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            if any(line.split()[:2] == ["+", "ROUTED"] for line in lines[first:index + 1]):
                found.append((first, index))
            first = None
    return found


def cut(lines):
    for first, last in nets(lines):
        pieces = [index for index in range(first, last + 1) if lines[index].split()[:1] == ["NEW"]]
        if pieces:
            kept = [line for line in lines[first:last + 1] if line.split()[:1] != ["NEW"]]
            if not kept[-1].rstrip().endswith(";"):
                kept.append("      ;")
            lines[first:last + 1] = kept
            return lines[first].split()[1]
    return None


def stray(lines):
    routed = nets(lines)
    if len(routed) < 2:
        return None
    (first, last), (other_first, other_last) = routed[:2]
    names = (lines[first].split()[1], lines[other_first].split()[1])
    copy = []
    for line in lines[other_first:other_last + 1]:
        words = line.split()
        if words[:2] == ["+", "ROUTED"]:
            copy.append("      NEW " + " ".join(words[2:]))
        elif words[:1] == ["NEW"]:
            copy.append(line)
    copy[-1] = copy[-1].rstrip().rstrip(";").rstrip()
    lines[last] = lines[last].rstrip().rstrip(";").rstrip()
    lines[last + 1:last + 1] = copy + ["      ;"]
    return f"{names[0]} with the wiring of {names[1]}"


def crowd(lines, offset=36):
    for first, last in nets(lines):
        if last != first + 1:
            continue
        words = lines[last].split()
        # + ROUTED layer ( x y ) ( * y ) ;
        if len(words) != 12 or words[:2] != ["+", "ROUTED"] or words[8] != "*":
            continue
        x = int(words[4])
        words[4] = str(x + offset)
        lines[last] = "      " + " ".join(words)
        return f"{lines[first].split()[1]} on {words[2]} from x {x} to {x + offset}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut", "stray", "crowd"])
    parser.add_argument("routed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.routed) as handle:
        lines = handle.read().splitlines()
    changed = {"cut": cut, "stray": stray, "crowd": crowd}[args.mode](lines)
    if changed is None:
        print(f"break_trial_top: nothing to {args.mode}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"break_trial_top: {args.mode} {changed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
