#!/usr/bin/env python3
"""Supply feed points of mdd: where the chip's bump rows cross the M9 straps of a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def read_straps(path):
    """Upright M9 stripes of each supply net, as (x, y0, y1) in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(v) / units for v in die.groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {rail: [] for rail in RAILS}
    for entry in re.split(r"^\s*-\s+", section, flags=re.M):
        words = entry.split()
        if not words or words[0] not in straps:
            continue
        stripe = re.compile(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")
        for match in stripe.finditer(entry):
            x0, y0, x1, y1 = match.groups()
            if x1 not in ("*", x0):
                continue
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((int(y0) / units, int(y1) / units))
            straps[words[0]].append((int(x0) / units, low, high))
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"power_sources: no M9 stripe of {rail} in {path}")
    return die, straps


def bump_rows(die, pitch, offset):
    """Heights of one rail's bump rows, on an array through the die centre shifted by offset."""
    centre = (die[1] + die[3]) / 2 + offset
    return [centre + k * pitch for k in range(-20, 21) if die[1] < centre + k * pitch < die[3]]


def feed_points(straps, rows):
    """Every crossing of a bump row's redistribution strap with an M9 strap of the same rail."""
    return [(round(x, 3), round(y, 3)) for y in rows for x, low, high in straps if low <= y <= high]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of one rail, um")
    parser.add_argument("--vsrc", help="folder for one source file a rail, for the flow's own drop analysis")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the typical corner")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    lines = []
    for index, rail in enumerate(RAILS):
        rows = bump_rows(die, args.pitch, index * args.pitch / 2)
        points = feed_points(straps[rail], rows)
        if not points:
            sys.exit(f"power_sources: no bump row of {rail} crosses its straps")
        heights = ", ".join(f"{y:.1f}" for y in rows)
        print(f"power_sources: {rail} rows at {heights} um, {len(points)} points", file=sys.stderr)
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["M9", {x}, {y}],' for x, y in points]
        lines.append("]")
        if args.vsrc:
            Path(args.vsrc).mkdir(parents=True, exist_ok=True)
            source = "".join(f"{x}, {y}, 0.6, {args.volts if rail == 'VDD' else 0.0}\n" for x, y in points)
            (Path(args.vsrc) / f"{rail}.vsrc").write_text(source)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
