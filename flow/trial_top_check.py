#!/usr/bin/env python3
"""Connectivity and DRC count of the routed trial top: every signal pin of the block joined to its top port."""

import argparse
import re
import sys
from collections import defaultdict

from abstract_access import binned, check_match, edge_metal, near
from layout_shapes import (InputError, read_component, read_def_via, read_lines, read_macro, read_net, read_pin,
                           read_tech, statements, touches, place)


def join(parents, a, b):
    while parents[a] != a:
        a = parents[a]
    while parents[b] != b:
        b = parents[b]
    parents[a] = b


def root(parents, a):
    while parents[a] != a:
        parents[a] = parents[parents[a]]
        a = parents[a]
    return a


def connected(terminals, net):
    """Whether the metal of the net joins every terminal; terminals are lists of (layer, rect)."""
    shapes = []
    groups = []
    for group in terminals + [[wire] for wire in net["wires"]] + net["vias"]:
        groups.append(list(range(len(shapes), len(shapes) + len(group))))
        shapes.extend(group)
    parents = list(range(len(shapes)))
    for group in groups:
        for index in group[1:]:
            join(parents, group[0], index)
    by_layer = defaultdict(list)
    for index, (layer, _) in enumerate(shapes):
        by_layer[layer].append(index)
    for indices in by_layer.values():
        for position, first in enumerate(indices):
            for second in indices[position + 1 :]:
                if touches(shapes[first][1], shapes[second][1]):
                    join(parents, first, second)
    roots = {root(parents, groups[index][0]) for index in range(len(terminals))}
    return len(roots) == 1


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def block_conflicts(nets, block_metal, block_pin_nets, instance, origin, layers):
    """Top metal that overlaps, or comes nearer than the layer's least spacing to, the block's own metal of another
    net, with the block's metal read from its routed DEF and placed as the instance is."""
    by_layer = {}
    for net, layer, rect in block_metal:
        placed = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
        by_layer.setdefault(layer, []).append((net, placed))
    bins = {layer: binned([rect for _, rect in shapes]) for layer, shapes in by_layer.items()}
    conflicts = []
    for net in nets:
        if net["special"]:
            continue
        own = {block_pin_nets.get(pin) for component, pin in net["pins"] if component == instance}
        metal = net["wires"] + [shape for via in net["vias"] for shape in via]
        for layer, rect in metal:
            if layer not in by_layer:
                continue
            spacing = layers[layer]["min_spacing"]
            area = (rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
            for index in sorted(near(bins[layer], area)):
                other, shape = by_layer[layer][index]
                if other not in own and gap(rect, shape) < spacing:
                    conflicts.append((net["name"], other, layer, shape))
    return conflicts


def router_violations(path):
    text = "\n".join(read_lines(path))
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="routed DEF of the trial top")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--drc", required=True, help="the router's final violation report")
    parser.add_argument("--instance", default="u_mdd")
    parser.add_argument("--block-def", help="routed DEF of the block, whose metal near its edge the top must clear")
    parser.add_argument("--whole", default="M7", help="highest layer whose block metal is read")
    args = parser.parse_args()

    try:
        layers, routing, vias = read_tech(args.tech)
        _, size, macro_pins, _, _ = read_macro(read_lines(args.abstract))
        widths = {layer: layers[layer]["width"] for layer in routing}
        header = {}
        ports = {}
        port_nets = {}
        placed = {}
        nets = []
        for section, words in statements(args.routed, ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"),
                                         header):
            if section == "VIAS":
                read_def_via(words, vias)
            elif section == "COMPONENTS":
                read_component(words, placed)
            elif section == "PINS":
                read_pin(words, ports, port_nets)
            else:
                nets.append(read_net(words, widths, vias, section == "SPECIALNETS"))
        if args.instance not in placed:
            raise InputError(f"{args.routed}: no placed instance {args.instance}")
        _, origin, orient = placed[args.instance]
        violations = router_violations(args.drc)
        conflicts = None
        if args.block_def:
            # the block's metal within 2 um of its edge, which holds every cut and the trial top's routes into them
            reach = (2000, 2000, size[0] - 2000, size[1] - 2000)
            die, block_pins, block_pin_nets, block_metal = edge_metal(args.block_def, routing,
                                                                      routing.index(args.whole), layers, dict(vias),
                                                                      reach)
            check_match(args.block_def, die, size, macro_pins, block_pins)
            block_metal += [(block_pin_nets.get(pin), layer, tuple(rect)) for pin, shapes in block_pins.items()
                            for layer, rect in shapes]
            conflicts = block_conflicts(nets, block_metal, block_pin_nets, args.instance, origin, layers)
    except InputError as error:
        print(f"trial top FAIL: {error}")
        return 2

    block_pins = {pin["name"]: [(layer, place(rect, origin, orient)) for layer, rect in pin["shapes"]]
                  for pin in macro_pins}
    signal = {pin["name"] for pin in macro_pins if pin["use"] not in ("POWER", "GROUND")}
    supply = {pin["name"] for pin in macro_pins if pin["use"] in ("POWER", "GROUND")}
    reached = set()
    opens = []
    unrouted = []
    supply_shapes = 0
    supply_reached = 0
    for net in nets:
        terminals = []
        names = []
        for component, pin in net["pins"]:
            if component == "PIN":
                terminals.append(ports.get(pin, []))
                names.append(f"port {pin}")
            elif component == args.instance:
                terminals.append(block_pins.get(pin, []))
                names.append(f"block pin {pin}")
                if pin in signal:
                    reached.add(pin)
        if net["special"]:
            # each supply pin shape of the block must touch a top strap of its net, "*" naming every instance
            for component, pin in net["pins"]:
                if component not in (args.instance, "*") or pin not in supply:
                    continue
                for layer, rect in block_pins[pin]:
                    supply_shapes += 1
                    if any(layer == wire_layer and touches(rect, wire) for wire_layer, wire in net["wires"]):
                        supply_reached += 1
            continue
        if any(not terminal for terminal in terminals):
            opens.append(f"{net['name']} (a terminal without shapes)")
        elif not net["wires"] and not net["vias"]:
            unrouted.append(net["name"])
        elif len(terminals) > 1 and not connected(terminals, net):
            opens.append(net["name"])

    missing = sorted(signal - reached)
    print(f"trial top: {len(signal)} signal pins of the block, {len(reached)} on top nets, "
          f"{len(unrouted)} nets unrouted, {len(opens)} open")
    print(f"trial top: {supply_reached} of {supply_shapes} supply pin shapes of the block under a top strap")
    print(f"trial top: {violations} violations in the router's report {args.drc}")
    if conflicts is None:
        print("trial top: the block's own metal was not read")
    else:
        print(f"trial top: {len(conflicts)} top shapes short to or too near the block's metal of another net")
        for name, other, layer, shape in conflicts[:10]:
            print(f"trial top: {name} against block net {other} on {layer} at {shape}")
    for name in missing[:10]:
        print(f"trial top: block pin {name} is on no top net")
    for name in (unrouted + opens)[:10]:
        print(f"trial top: open net {name}")

    failures = []
    if missing:
        failures.append(f"{len(missing)} block pins on no top net")
    if unrouted or opens:
        failures.append(f"{len(unrouted) + len(opens)} open nets")
    if supply_shapes == 0 or supply_reached < supply_shapes:
        failures.append(f"{supply_shapes - supply_reached} of {supply_shapes} supply pin shapes without a strap")
    if violations:
        failures.append(f"{violations} DRC violations")
    if conflicts:
        failures.append(f"{len(conflicts)} conflicts with the block's metal")
    if failures:
        print(f"trial top FAIL: {', '.join(failures)}")
        return 1
    print("trial top PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
