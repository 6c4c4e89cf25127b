#!/usr/bin/env python3
"""Rewrite the obstructions of a block abstract so that every pin can be reached from outside the block.

The routing layers up to --whole are obstructed over the whole block, less a cut around each signal pin on the
pin's own layer and on the layer above. Routed metal of the block inside a cut is obstructed again, unless it
belongs to the net of a pin of that cut. Obstructions on the other routing layers are kept as written, less the
supply pins that the writer repeats as obstructions. Obstructions on layers that carry no routing are kept.

Exit status: 0 when the abstract was written, 2 when an input can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = 1000
ROUTE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+\s+)?(?:\+\s+SHAPE\s+\w+\s+)?"
                   r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)"
                   r"(RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\))?")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")


def to_units(text):
    return int(round(float(text) * UNITS))


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def read_tech(path):
    layers = {}
    order = []
    name = None
    in_table = False
    for line in read_lines(path):
        line = line.split("#")[0]
        words = line.split()
        if not words:
            continue
        if line.startswith("LAYER ") and name is None:
            name = words[1]
            layers[name] = {"type": None, "width": 0, "spacing": 0}
            order.append(name)
            in_table = False
            continue
        if name is None:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
            continue
        layer = layers[name]
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and not in_table:
            layer["width"] = to_units(words[1])
        elif words[0] == "SPACING" and words[2:] == [";"]:
            layer["spacing"] = max(layer["spacing"], to_units(words[1]))
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            # every spacing of the table, since an obstruction can count as wide metal
            values = [word for word in words[2:] if word != ";"]
            for value in values:
                layer["spacing"] = max(layer["spacing"], to_units(value))
            if words[-1] == ";":
                in_table = False
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path}: no routing layer")
    for layer in routing:
        if not layers[layer]["width"] or not layers[layer]["spacing"]:
            raise InputError(f"{path}: no width or spacing for {layer}")
    return layers, routing


def read_abstract(lines):
    """Index of the first line, the macro's size, its pins and the bounds of its OBS section."""
    first = next((i for i, line in enumerate(lines) if line.strip() and not line.startswith("#")), None)
    size = obs_start = obs_end = None
    pins = []
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (to_units(words[1]), to_units(words[3]))
        elif words[0] == "PIN" and obs_start is None:
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            layer = None
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            coordinates = [to_units(word) for word in words[1:5]]
            pin["shapes"].append((layer, tuple(coordinates)))
        elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
            pins.append(pin)
            pin = None
        elif words[0] == "OBS":
            obs_start = index
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = index
    if first is None or size is None:
        raise InputError("no macro with a SIZE in the abstract")
    if obs_start is None or obs_end is None:
        raise InputError("no OBS section in the abstract")
    if any(line.split()[:1] == ["POLYGON"] for line in lines[obs_start:obs_end]):
        raise InputError("polygon obstructions are not handled")
    return first, size, pins, obs_start, obs_end


def read_obstructions(lines):
    shapes = defaultdict(list)
    order = []
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in order:
                order.append(layer)
        elif words[:1] == ["RECT"]:
            shapes[layer].append(tuple(to_units(word) for word in words[1:5]))
    return shapes, order


def grow(rect, amount, die):
    x1, y1, x2, y2 = rect
    return (max(die[0], x1 - amount), max(die[1], y1 - amount), min(die[2], x2 + amount), min(die[3], y2 + amount))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(area, holes):
    """Rectangles that cover area less the holes, as merged vertical slabs in a fixed order."""
    holes = [hole for hole in holes if overlaps(hole, area)]
    edges = sorted({area[0], area[2]} | {x for hole in holes for x in (hole[0], hole[2]) if area[0] < x < area[2]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = area[1]
        for low, high in cuts:
            if low > bottom:
                free.append((bottom, min(low, area[3])))
            bottom = max(bottom, high)
        if bottom < area[3]:
            free.append((bottom, area[3]))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def access_cuts(pins, layers, routing, whole, die):
    """The cut of each signal pin, by layer, with the pin's name."""
    cuts = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            if layer not in routing:
                raise InputError(f"pin {pin['name']} on {layer}, which is no routing layer")
            level = routing.index(layer)
            if level <= whole:
                cuts[layer].append((grow(rect, layers[layer]["spacing"], die), pin["name"]))
            # room for a via landing anywhere on the pin
            if level + 1 <= whole:
                above = routing[level + 1]
                amount = layers[above]["spacing"] + layers[above]["width"] // 2
                cuts[above].append((grow(rect, amount, die), pin["name"]))
    return cuts


def rewrite(obstructions, order, pins, cuts, metal, routing, whole, die, layers):
    supply = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for layer, rect in pin["shapes"]:
                supply[layer].append(rect)
    layer_order = [layer for layer in order if layer not in routing[: whole + 1]]
    for layer in reversed(routing[: whole + 1]):
        layer_order.insert(0, layer)
    result = {}
    for layer in layer_order:
        if layer in routing[: whole + 1]:
            result[layer] = subtract(die, [cut for cut, _ in cuts[layer]]) + sorted(metal.get(layer, ()))
        elif layer in routing:
            # the writer repeats the supply straps as obstructions, which would bar the top's straps and vias
            keep = [rect for rect in obstructions[layer]
                    if not any(pin[0] <= rect[0] and pin[1] <= rect[1] and pin[2] >= rect[2] and pin[3] >= rect[3]
                               for pin in supply[layer])]
            clear = [grow(pin, layers[layer]["spacing"], die) for pin in supply[layer]]
            result[layer] = sorted(piece for rect in keep for piece in subtract(rect, clear))
        else:
            result[layer] = obstructions[layer]
    return [(layer, result[layer]) for layer in layer_order if result[layer]]


def def_routes(path, layer_names, die, reach):
    """Routed shapes of every net within reach of the block's edge: (net, layer, rect)."""
    widths = {name: layer_names[name]["width"] for name in layer_names}
    shapes = []
    pin_nets = {}
    section = None
    net = None
    pin = None
    near = (die[0] + reach, die[1] + reach, die[2] - reach, die[3] - reach)
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and int(words[3]) != UNITS:
                raise InputError(f"{path}: {words[3]} units a micron, not {UNITS}")
            if words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if "NET" in words:
                    pin_nets[pin] = words[words.index("NET") + 1]
                continue
            if section not in ("NETS", "SPECIALNETS"):
                continue
            if words[0] == "-":
                net = words[1]
            for match in ROUTE.finditer(line):
                layer = match.group(1)
                if layer not in widths:
                    continue
                half = int(match.group(2)) // 2 if match.group(2) else widths[layer] // 2
                points = []
                x = y = 0
                for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(3)):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                if match.group(4):
                    dx1, dy1, dx2, dy2 = (int(match.group(i)) for i in range(5, 9))
                    rect = (x + dx1, y + dy1, x + dx2, y + dy2)
                else:
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    # a via is taken as a square of twice the wire's width, which covers its landing
                    grown = 2 * half if len(points) == 1 else half
                    rect = (min(xs) - grown, min(ys) - grown, max(xs) + grown, max(ys) + grown)
                if rect[0] < near[0] or rect[1] < near[1] or rect[2] > near[2] or rect[3] > near[3]:
                    shapes.append((net, layer, rect))
    if not pin_nets:
        raise InputError(f"{path}: no PINS section")
    return shapes, pin_nets


def hidden_metal(path, cuts, layers, die):
    """Routed metal inside the cuts that belongs to no pin of that cut, by layer, clipped to the cuts."""
    reach = max(max(cut[2] - cut[0], cut[3] - cut[1]) for entries in cuts.values() for cut, _ in entries)
    shapes, pin_nets = def_routes(path, layers, die, reach)
    own_cuts = defaultdict(list)
    for layer, entries in cuts.items():
        for cut, pin in entries:
            if pin in pin_nets:
                own_cuts[(pin_nets[pin], layer)].append(cut)
    block_nets = set(pin_nets.values())
    metal = defaultdict(set)
    counts = {"own": 0, "other pin": 0, "internal": 0}
    for net, layer, rect in shapes:
        hits = [cut for cut, _ in cuts.get(layer, []) if overlaps(cut, rect)]
        if not hits:
            continue
        pieces = subtract(rect, own_cuts[(net, layer)])
        clipped = {(max(piece[0], cut[0]), max(piece[1], cut[1]), min(piece[2], cut[2]), min(piece[3], cut[3]))
                   for piece in pieces for cut in hits if overlaps(piece, cut)}
        if not clipped:
            counts["own"] += 1
            continue
        counts["other pin" if net in block_nets else "internal"] += 1
        metal[layer] |= clipped
    return metal, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract", help="LEF abstract as the writer left it")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--whole", default="M7", help="highest layer obstructed over the whole block")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the block")
    parser.add_argument("--header", default="", help="comment line to put first")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers, routing = read_tech(args.tech)
        if args.whole not in routing:
            raise InputError(f"{args.whole} is no routing layer of {args.tech}")
        whole = routing.index(args.whole)
        lines = read_lines(args.abstract)
        first, size, pins, obs_start, obs_end = read_abstract(lines)
        die = (0, 0, size[0], size[1])
        obstructions, order = read_obstructions(lines[obs_start + 1 : obs_end])
        cuts = access_cuts(pins, layers, routing, whole, die)
        metal, counts = hidden_metal(args.routed, cuts, layers, die)
        written = rewrite(obstructions, order, pins, cuts, metal, routing, whole, die, layers)
    except InputError as error:
        print(f"abstract FAIL: {error}", file=sys.stderr)
        return 2

    indent = re.match(r"\s*", lines[obs_start]).group(0)
    body = [f"{indent}OBS"]
    for layer, rects in written:
        body.append(f"{indent}  LAYER {layer} ;")
        body.extend(f"{indent}   RECT  {' '.join(to_microns(value) for value in rect)} ;" for rect in rects)
    body.append(f"{indent}END")
    header = [f"# {args.header}"] if args.header else []
    output = header + lines[first:obs_start] + body + lines[obs_end + 1 :]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(output) + "\n")

    signal = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"abstract: {signal} signal pins, {len(pins) - signal} supply pins, whole obstructions on "
          f"{routing[0]} to {args.whole}")
    for layer in routing[: whole + 1]:
        print(f"abstract: {layer}, {len(cuts[layer])} pin cuts, spacing {to_microns(layers[layer]['spacing'])} um")
    for layer, rects in written:
        print(f"abstract: {layer}, {len(obstructions.get(layer, []))} obstructions written, {len(rects)} now")
    print(f"abstract: routed shapes inside the cuts: {counts['own']} of the pin's own net, left open, "
          f"{counts['other pin']} of another pin's net and {counts['internal']} of internal nets, "
          f"obstructed again as {sum(len(rects) for rects in metal.values())} rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
