#!/usr/bin/env python3
"""A bad floorplan for the floorplan check: the core widened and one feed pin on the wrong edge.

The geometry's core is stretched west-east by 40%, so the outline is no longer 1.4:1 and the placed cells fill
about 36% of it. One feed port is moved from the south edge to the north edge in the placed DEF.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.json and the DEF")
    parser.add_argument("--pin", default="feed_a_tdata[0]")
    args = parser.parse_args()

    with open(args.geometry) as handle:
        geometry = json.load(handle)
    core = geometry["core"]
    core[2] = core[0] + 1.4 * (core[2] - core[0])
    with open(f"{args.out}/floorplan.json", "w") as handle:
        json.dump(geometry, handle, indent=1)

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    pin = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET .*?\+ FIXED \( -?\d+ )(-?\d+)( \) )N", re.S)
    text, count = pin.subn(lambda m: f"{m.group(1)}{die_top - units // 10}{m.group(3)}S", text, count=1)
    if count != 1:
        sys.exit(f"break_floorplan: no placed pin {args.pin}")
    with open(f"{args.out}/placed.def", "w") as handle:
        handle.write(text)
    print(f"break_floorplan: core widened to {core[2] - core[0]:.2f} um, {args.pin} moved to the north edge")


if __name__ == "__main__":
    main()
