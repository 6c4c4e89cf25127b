#!/usr/bin/env python3
"""Write the pin map of the block's LEF abstract: every pin shape with its layer, edge and place, and a summary by
port group.

Exit status: 0 when the map is written, 1 when the LEF can't be read or a signal pin lies on no single edge.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

EDGE_DEPTH_UM = 1.0


def read_lef(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pin_map: {error}")
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, flags=re.S | re.M)
    if not body:
        sys.exit(f"pin_map: no macro {macro} in {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), flags=re.M)
    if not size:
        sys.exit(f"pin_map: no SIZE in macro {macro}")
    pins = []
    for name, block in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body.group(1), flags=re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        layer = None
        shapes = []
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"pin_map: pin {name} has a shape before its layer")
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        if not direction or not shapes:
            sys.exit(f"pin_map: pin {name} has no direction or no shape")
        pins.append((name, direction.group(1), use.group(1) if use else "SIGNAL", shapes))
    if not pins:
        sys.exit(f"pin_map: macro {macro} has no pin")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    near = {"south": y0 <= EDGE_DEPTH_UM, "north": y1 >= height - EDGE_DEPTH_UM,
            "west": x0 <= EDGE_DEPTH_UM, "east": x1 >= width - EDGE_DEPTH_UM}
    edges = [edge for edge, hit in near.items() if hit]
    return edges[0] if len(edges) == 1 else None


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="mdd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)
    rows = []
    groups = defaultdict(lambda: {"bits": 0, "shapes": 0, "direction": set(), "edges": set(), "layers": set(), "along": []})
    for name, direction, use, shapes in sorted(pins, key=lambda pin: pin[0]):
        supply = use in ("POWER", "GROUND")
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            edge = "face" if supply else edge_of(shape, width, height)
            if edge is None:
                sys.exit(f"pin_map: signal pin {name} on {layer} at ({x0}, {y0}) lies on no single edge")
            rows.append([name, direction.lower(), layer, edge, f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}",
                         f"{x1 - x0:.3f}", f"{y1 - y0:.3f}"])
            entry = groups[group_of(name)]
            entry["direction"].add(direction.lower())
            entry["edges"].add(edge)
            entry["layers"].add(layer)
            entry["shapes"] += 1
            entry["along"].append((x0 + x1) / 2 if edge in ("south", "north", "face") else (y0 + y1) / 2)
        groups[group_of(name)]["bits"] += 1

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# written by scripts/pin_map.py from {args.lef}; x and y are the centre of each shape in um\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "layer", "edge", "x_um", "y_um", "width_um", "height_um"])
        writer.writerows(rows)

    print(f"pin map: {args.macro} {width:g} by {height:g} um, {len(pins)} pins, {len(rows)} shapes, {args.out}")
    print(f"{'group':16s} {'pins':>5s} {'shapes':>6s} {'direction':10s} {'edge':6s} {'layers':12s} span, um")
    for group, entry in sorted(groups.items(), key=lambda item: (sorted(item[1]["edges"]), min(item[1]["along"]))):
        span = f"{min(entry['along']):.3f} to {max(entry['along']):.3f}"
        print(f"{group:16s} {entry['bits']:5d} {entry['shapes']:6d} {'/'.join(sorted(entry['direction'])):10s} "
              f"{'/'.join(sorted(entry['edges'])):6s} {' '.join(sorted(entry['layers'])):12s} {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
