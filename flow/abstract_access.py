#!/usr/bin/env python3
"""Cut the obstructions of a block abstract back around its signal pins, so that a chip can route to them."""

import argparse
import re
import sys
from collections import defaultdict

from layout_shapes import (InputError, overlaps, read_def_via, read_lines, read_macro, read_net, read_pin,
                           read_tech, statements, to_microns, to_units)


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
    """Cuts by layer as (rect, pin, kind): the pin grown by the layer's spacing on its own layer ("pin"), and on the
    layer above grown by that layer's spacing and half its width, room for a via anywhere on the pin ("above")."""
    cuts = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            if layer not in routing:
                raise InputError(f"pin {pin['name']} on {layer}, which is no routing layer")
            level = routing.index(layer)
            if level <= whole:
                cuts[layer].append((grow(rect, layers[layer]["spacing"], die), pin["name"], "pin"))
            if level + 1 <= whole:
                above = routing[level + 1]
                amount = layers[above]["spacing"] + layers[above]["width"] // 2
                cuts[above].append((grow(rect, amount, die), pin["name"], "above"))
    return cuts


def edge_metal(path, routing, whole, layers, vias, reach):
    """Routed metal of the block on the obstructed layers within reach of its edge, as (net, layer, rect), and the
    net of each pin. The DEF must have the abstract's outline and signal pins."""
    header = {}
    def_pins = {}
    pin_nets = {}
    shapes = []
    obstructed = set(routing[: whole + 1])
    widths = {layer: layers[layer]["width"] for layer in routing}
    for section, words in statements(path, ("VIAS", "PINS", "NETS", "SPECIALNETS"), header):
        if section == "VIAS":
            read_def_via(words, vias)
            continue
        if section == "PINS":
            read_pin(words, def_pins, pin_nets)
            continue
        net = read_net(words, widths, vias, section == "SPECIALNETS")
        metal = net["wires"] + [shape for via in net["vias"] for shape in via]
        for layer, rect in metal:
            if layer in obstructed and (rect[0] < reach[0] or rect[1] < reach[1] or rect[2] > reach[2]
                                        or rect[3] > reach[3]):
                shapes.append((net["name"], layer, rect))
    return header["die"], def_pins, pin_nets, shapes


def check_match(path, die, size, pins, def_pins):
    if die != (0, 0, size[0], size[1]):
        raise InputError(f"{path} does not match the abstract: die area {die}, abstract size {size}")
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["name"] not in def_pins:
            raise InputError(f"{path} does not match the abstract: no pin {pin['name']}")
        if sorted(map(tuple, def_pins[pin["name"]])) != sorted(pin["shapes"]):
            raise InputError(f"{path} does not match the abstract: pin {pin['name']} has other shapes")


def binned(rects, size=1000):
    """Indices of the rects by square bins of the given size, for overlap searches."""
    bins = defaultdict(list)
    for index, rect in enumerate(rects):
        for bin_x in range(rect[0] // size, rect[2] // size + 1):
            for bin_y in range(rect[1] // size, rect[3] // size + 1):
                bins[(bin_x, bin_y)].append(index)
    return bins


def near(bins, rect, size=1000):
    return {index for bin_x in range(rect[0] // size, rect[2] // size + 1)
            for bin_y in range(rect[1] // size, rect[3] // size + 1) for index in bins.get((bin_x, bin_y), ())}


def hidden_metal(cuts, shapes, pin_nets):
    """Routed metal inside the cuts that belongs to no pin of that cut, by layer, clipped to the cuts. A cut on the
    layer above that holds another net's metal is dropped, because the slivers left in it drew the router into
    corners that it could not clear."""
    by_layer = defaultdict(list)
    for net, layer, rect in shapes:
        by_layer[layer].append((net, rect))
    dropped = 0
    for layer, entries in cuts.items():
        bins = binned([rect for _, rect in by_layer[layer]])
        kept = []
        for cut, pin, kind in entries:
            foreign = any(by_layer[layer][index][0] != pin_nets.get(pin) and overlaps(cut, by_layer[layer][index][1])
                          for index in near(bins, cut))
            if kind == "above" and foreign:
                dropped += 1
            else:
                kept.append((cut, pin, kind))
        entries[:] = kept
    own_cuts = defaultdict(list)
    for layer, entries in cuts.items():
        for cut, pin, _ in entries:
            if pin in pin_nets:
                own_cuts[(pin_nets[pin], layer)].append(cut)
    block_nets = set(pin_nets.values())
    metal = defaultdict(set)
    counts = {"own": 0, "other pin": 0, "internal": 0, "dropped": dropped}
    cut_bins = {layer: binned([cut for cut, _, _ in entries]) for layer, entries in cuts.items()}
    for net, layer, rect in shapes:
        if layer not in cuts:
            continue
        hits = [cuts[layer][index][0] for index in sorted(near(cut_bins[layer], rect))
                if overlaps(cuts[layer][index][0], rect)]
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


# The kit's deck asks two wires on adjacent tracks of these layers to run side by side for 44 nm or not at all
# (M4.S.5, M5.S.5), which neither the LEF nor the router knows.
PARALLEL_RUN = {"M4": "0.044", "M5": "0.044"}


def parallel_run_guards(metal, pins, layers, die):
    """Obstructions on the tracks beside each piece of block metal that is obstructed again inside a cut, over its
    first and last 44 nm, so that a top wire there either runs beside it that far or stops short of it. Pins stay
    open: a top wire joins a pin beside such a piece over the pin's whole length."""
    guards = defaultdict(set)
    for layer, length in PARALLEL_RUN.items():
        if layer not in layers or not metal.get(layer):
            continue
        length = to_units(length)
        pitch = layers[layer]["width"] + layers[layer]["min_spacing"]
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        pin_rects = [rect for pin in pins for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        for x1, y1, x2, y2 in metal[layer]:
            if horizontal:
                ends = [(x1, y1, min(x2, x1 + length), y2), (max(x1, x2 - length), y1, x2, y2)]
                beside = [(0, -pitch), (0, pitch)]
            else:
                ends = [(x1, y1, x2, min(y2, y1 + length)), (x1, max(y1, y2 - length), x2, y2)]
                beside = [(-pitch, 0), (pitch, 0)]
            for end in ends:
                for dx, dy in beside:
                    guard = (max(die[0], end[0] + dx), max(die[1], end[1] + dy),
                             min(die[2], end[2] + dx), min(die[3], end[3] + dy))
                    if guard[0] < guard[2] and guard[1] < guard[3]:
                        guards[layer].update(subtract(guard, pin_rects))
    return guards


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
            result[layer] = subtract(die, [cut for cut, _, _ in cuts[layer]]) + sorted(metal.get(layer, ()))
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
        layers, routing, vias = read_tech(args.tech)
        if args.whole not in routing:
            raise InputError(f"{args.whole} is no routing layer of {args.tech}")
        whole = routing.index(args.whole)
        lines = read_lines(args.abstract)
        first, size, pins, obs_start, obs_end = read_macro(lines)
        if obs_start is None or obs_end is None:
            raise InputError(f"{args.abstract}: no OBS section")
        if any(line.split()[:1] == ["POLYGON"] for line in lines[obs_start:obs_end]):
            raise InputError(f"{args.abstract}: polygon obstructions are not handled")
        die = (0, 0, size[0], size[1])
        obstructions, order = read_obstructions(lines[obs_start + 1 : obs_end])
        cuts = access_cuts(pins, layers, routing, whole, die)
        depth = max(max(cut[2] - cut[0], cut[3] - cut[1]) for entries in cuts.values() for cut, _, _ in entries)
        reach = (depth, depth, size[0] - depth, size[1] - depth)
        def_die, def_pins, pin_nets, shapes = edge_metal(args.routed, routing, whole, layers, vias, reach)
        check_match(args.routed, def_die, size, pins, def_pins)
        metal, counts = hidden_metal(cuts, shapes, pin_nets)
        again = sum(len(rects) for rects in metal.values())
        guards = parallel_run_guards(metal, pins, layers, die)
        for layer, rects in guards.items():
            metal[layer] |= rects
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
        kinds = [kind for _, _, kind in cuts[layer]]
        print(f"abstract: {layer}, {kinds.count('pin')} pin cuts, {kinds.count('above')} cuts for a via from "
              f"below, spacing {to_microns(layers[layer]['spacing'])} um")
    print(f"abstract: {counts['dropped']} cuts for a via left out, each holding another net's metal")
    for layer, rects in written:
        print(f"abstract: {layer}, {len(obstructions.get(layer, []))} obstructions written, {len(rects)} now")
    print(f"abstract: {sum(len(rects) for rects in guards.values())} guards on the tracks beside that metal, "
          f"for the parallel-run rule of {', '.join(sorted(guards))}")
    print(f"abstract: routed shapes inside the cuts: {counts['own']} of the pin's own net, left open, "
          f"{counts['other pin']} of another pin's net and {counts['internal']} of internal nets, "
          f"obstructed again as {again} rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
