#!/usr/bin/env python3
"""A routed DEF with one net cut: the first net routed in more than one piece keeps only its first piece."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.routed) as handle:
        lines = handle.read().splitlines()
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    cut = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:1] == ["-"]:
            net = words[1]
        elif words[:1] == ["NEW"] and cut is None:
            cut = net
            end = next(line for line in range(index, len(lines)) if lines[line].rstrip().endswith(";"))
            kept = [line for line in lines[index:end + 1] if not line.split()[:1] == ["NEW"]]
            if not kept or not kept[-1].rstrip().endswith(";"):
                kept.append("      ;")
            lines[index:end + 1] = kept
            break
    if cut is None:
        print("cut_route: no net routed in more than one piece", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cut_route: {cut} keeps only its first piece")
    return 0


if __name__ == "__main__":
    sys.exit(main())
