#!/usr/bin/env python3
"""Hold a placed mdd layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
# spare cells are out of the chains and unclocked until a metal change uses them
SPARE = re.compile(r"^(spare_|revision_tiehi_)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_PASS = {"CLK": "GCLK", "A": "Y"}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / units for v in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units,
                             orient=ORIENT[place.group(4)])
        design["components"][unescape(name)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        words = entry.split()
        if not words:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][unescape(words[0])] = {
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+", 1)
        pins = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])]
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", rest)
        design["nets"][unescape(name)] = {"pins": pins, "layers": set(routed)}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+"
                                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section.group(1)):
            layer, _, shape, x0, y0, x1, y1 = segment.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = max(abs(int(x1) - int(x0)), abs(int(y1) - int(y0))) / units
            design["special"].append((layer, shape, length))
    return design


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def expect(self, ok, item, detail):
        (self.lines if ok else self.failures).append(f"{'pass' if ok else 'FAIL'} {item}: {detail}")

    def note(self, item, detail):
        self.lines.append(f"note {item}: {detail}")


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_outline(check, geometry, design, masters, target, legal):
    core = geometry["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(width / height - 1.4) <= 0.02 and width > height, "outline",
                 f"core {width:.2f} x {height:.2f} um, west-east ratio {width / height:.3f} (1.4)")
    cells = macros = 0.0
    for component in design["components"].values():
        if re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        size = masters[component["master"]]["size"]
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros += size[0] * size[1]
        else:
            cells += size[0] * size[1]
    utilization = 100 * (cells + macros) / (width * height)
    detail = f"{utilization:.1f}% of the core (cells, taps and macros)"
    if legal:
        check.note("utilization", f"{detail}, {target:.0f}% at the floorplan")
    else:
        check.expect(abs(utilization - target) <= 3.0, "utilization", f"{detail}, target {target:.0f}% within 3 points")


def check_macros(check, geometry, design, masters):
    state = {c["master"]: [] for c in design["components"].values()}
    for name, component in design["components"].items():
        state[component["master"]].append(name)
    slots = {(round(s["x"], 3), round(s["y"], 3)): s for s in geometry["state_slots"]}
    state_macros = sorted(state.get("fakeram7_256x34", []))
    check.expect(len(state_macros) == 16, "state SRAMs", f"{len(state_macros)} placed, 16 planned")
    for name in state_macros:
        component = design["components"][name]
        slot = slots.get((round(component["x"], 3), round(component["y"], 3)))
        if slot is None:
            check.expect(False, f"macro {name}", f"at ({component['x']}, {component['y']}), no planned slot there")
            continue
        check.expect(component["orient"] == slot["orient"] and component["status"] in ("FIXED", "FIRM"),
                     f"macro {name}", f"{component['orient']} {component['status']} in bank {slot['bank']} "
                     f"{'west' if slot['side'] == 0 else 'east'}, planned {slot['orient']}")
    schema = sorted(state.get("fakeram7_256x32", []))
    check.expect(len(schema) == 2, "schema SRAMs", f"{len(schema)} placed, 2 planned")
    for slot in geometry["schema_slots"]:
        found = [n for n in schema if abs(design["components"][n]["x"] - slot["x"]) < 1e-3
                 and abs(design["components"][n]["y"] - slot["y"]) < 1e-3]
        ok = len(found) == 1 and design["components"][found[0]]["orient"] == slot["orient"] \
            and f"feed_{slot['feed']}" in found[0]
        check.expect(ok, f"schema SRAM of feed {slot['feed']}", f"{found} at planned ({slot['x']}, {slot['y']}) "
                     f"{slot['orient']}")


def check_keepouts(check, geometry, design, masters, legal):
    keepout = geometry["sram_keepout"]
    rows_inside = [row for row in design["rows"] if keepout[1] <= row[1] < keepout[3]]
    check.expect(not rows_inside, "SRAM row", f"{len(rows_inside)} rows between y {keepout[1]} and {keepout[3]}")
    in_channels = defaultdict(int)
    in_band = 0
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        if not legal and component["status"] == "PLACED":
            continue
        box = component_box(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if inside(x, y, keepout):
            in_band += 1
        for index, channel in enumerate(geometry["channels"]):
            if inside(x, y, channel):
                in_channels[index] += 1
    kind = "cells" if legal else "fixed cells (taps)"
    check.expect(in_band == 0, "SRAM row", f"{in_band} {kind} inside the SRAM row")
    for index in range(len(geometry["channels"])):
        check.expect(in_channels[index] == 0, f"channel of bank {index}", f"{in_channels[index]} {kind} inside")


def check_pins(check, geometry, design, top_layer):
    die = design["die"]
    top = LAYERS.index(top_layer)
    for group in geometry["pins"]:
        pattern = re.compile(group["ports"])
        names = [n for n, p in design["pins"].items() if pattern.search(n) and p["use"] != "POWER"
                 and p["use"] != "GROUND"]
        wrong = []
        for name in names:
            pin = design["pins"][name]
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            edge = {"south": abs(pin["y"] - die[1]) < 0.5, "north": abs(pin["y"] - die[3]) < 0.5,
                    "west": abs(pin["x"] - die[0]) < 0.5, "east": abs(pin["x"] - die[2]) < 0.5}
            position = pin["x"] if group["edge"] in ("south", "north") else pin["y"]
            if not edge[group["edge"]]:
                wrong.append(f"{name} off the {group['edge']} edge")
            elif not group["span"][0] - 0.1 <= position <= group["span"][1] + 0.1:
                wrong.append(f"{name} at {position:.2f} outside the span")
            if any(layer not in group["layers"] or LAYERS.index(layer) > top for layer in pin["layers"]):
                wrong.append(f"{name} on {pin['layers']}")
        check.expect(names and not wrong, f"pins {group['group']}",
                     f"{len(names)} on the {group['edge']} edge, {group['layers']}"
                     + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else "") if names else "no port matched")
    stray = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL"
             and not any(re.search(g["ports"], n) for g in geometry["pins"])]
    check.expect(not stray, "pins", f"{len(stray)} signal ports in no group" + (f", such as {stray[0]}" if stray else ""))


def check_layers(check, settings, limits, design):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top, "routing layers",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, the specification's top signal layer {top}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", "routing layers",
                 f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, signals from M2")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER", "M2")
    check.expect(LAYERS.index("M2") <= LAYERS.index(clock_low) <= LAYERS.index(top), "routing layers",
                 f"clock nets from {clock_low} to {top}")
    above = sorted({n for n, net in design["nets"].items() if any(LAYERS.index(l) > LAYERS.index(top)
                                                                  for l in net["layers"])})
    check.expect(not above, "signal wires", f"{len(above)} nets above {top}")
    straps = defaultdict(int)
    for layer, shape, length in design["special"]:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_supply):
            straps[layer] += 1
        elif layer in ("M3", "M4", "M5", "M6", "M7") and length > 1.0:
            straps[layer] += 1
    check.expect(not straps, "supply straps", "on M1, M2, M8 and M9 only"
                 + (f"; found {dict(straps)}" if straps else ""))


def trace_scan(check, design, masters, chains_wanted, async_inputs, enable_port, balance):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                loads[name].append((inst, pin))
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))

    def master(inst):
        return components[inst]["master"]

    def out_pin(inst):
        pins = masters[master(inst)]["pins"]
        return next(p for p, d in pins.items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL")

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            port = [p for i, p in design["nets"][net]["pins"] if i == "PIN"]
            if port and net not in driver:
                return port[0]
            source = driver.get(net)
            if source is None:
                return None
            through = next((i for i, o in CLOCK_PASS.items() if o == source[1]), None)
            if through is None:
                return None
            net = net_of.get((source[0], through))
        return None

    flops = [n for n, c in components.items() if FLOP.match(c["master"]) and not SPARE.match(n)]
    plain = [n for n in flops if not SCAN_FLOP.match(components[n]["master"])]
    check.expect(not plain, "full scan", f"{len(flops)} flops, {len(plain)} without scan"
                 + (f", such as {plain[0]}" if plain else ""))
    domain = {n: clock_of(n) for n in flops}

    def sources(net, depth):
        if net is None:
            return []
        if net not in driver:
            return [p for i, p in design["nets"][net]["pins"] if i == "PIN"]
        inst, _ = driver[net]
        if FLOP.match(master(inst)):
            return [inst]
        if depth >= 3:
            return []
        found = []
        for pin, info in masters[master(inst)]["pins"].items():
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                found += sources(net_of.get((inst, pin)), depth + 1)
        return found

    # the SI pins, lockup latches and scan port that a net reaches through repeaters
    def scan_targets(net, index):
        found = []
        pending = [(net, 0)]
        while pending:
            current, depth = pending.pop()
            if ("PIN", f"scan_out[{index}]") in design["nets"][current]["pins"]:
                found.append(("PIN", f"scan_out[{index}]"))
            for inst, pin in loads[current]:
                if inst == "PIN":
                    continue
                if pin == "SI" or (pin == "D" and master(inst).startswith("DLL")):
                    found.append((inst, pin))
                elif pin == "A" and REPEATER.match(master(inst)) and depth < 8:
                    following = net_of.get((inst, out_pin(inst)))
                    if following:
                        pending.append((following, depth + 1))
        return found

    # follow each chain from its scan_in port through repeaters, flops and lockup latches
    chains = {}
    on_chain = set()
    for index in range(chains_wanted):
        port = f"scan_in[{index}]"
        net = next((n for n, d in design["nets"].items() if ("PIN", port) in d["pins"]), None)
        members, latches, crossings, end = [], 0, [], None
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            targets = scan_targets(net, index)
            if targets == [("PIN", f"scan_out[{index}]")]:
                end = "port"
                break
            if len(targets) != 1:
                end = f"{len(targets)} scan loads behind {net}"
                break
            inst, pin = targets[0]
            if pin == "SI":
                if members and domain.get(members[-1]) != domain.get(inst):
                    crossings.append((domain.get(members[-1]), domain.get(inst), latches))
                    latches = 0
                members.append(inst)
                on_chain.add(inst)
                net = net_of.get((inst, "QN"))
            else:
                latches += 1
                net = net_of.get((inst, out_pin(inst)))
        chains[index] = members
        ok = end == "port" and members
        check.expect(ok, f"chain {index}", f"{len(members)} flops, from scan_in[{index}] "
                     + ("to scan_out" if end == "port" else f"ending at {end}"))
        for source, target, latch_count in crossings:
            check.expect(latch_count > 0, f"chain {index} lockup", f"{source} to {target} with {latch_count} latches")
        if members:
            last = members[-1]
            crossing = [s for s in sources(net_of.get((last, "D")), 0)
                        if s in async_inputs or (s in domain and domain[s] != domain[last])]
            check.expect(not crossing, f"chain {index} end", f"{last}"
                         + (" is behind a crossing" if crossing else " is no synchronizer stage"))

    sizes = [len(m) for m in chains.values()]
    if sizes and min(sizes):
        spread = (max(sizes) - min(sizes)) / (sum(sizes) / len(sizes))
        check.expect(spread <= balance, "chain balance",
                     f"{len(sizes)} chains of {min(sizes)} to {max(sizes)} flops, spread {100 * spread:.1f}%")
    scan_flops = [n for n in flops if SCAN_FLOP.match(components[n]["master"])]
    missing = [n for n in scan_flops if n not in on_chain]
    check.expect(not missing, "chains", f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain"
                 + (f", missing {missing[0]}" if missing else ""))

    # SE of scan flops and clock gates through the enable's buffer tree
    enable_net = next((n for n, d in design["nets"].items() if ("PIN", enable_port) in d["pins"]), None)
    reached = set()
    widest = 0
    pending = [enable_net] if enable_net else []
    while pending:
        net = pending.pop()
        widest = max(widest, len(loads[net]))
        for inst, pin in loads[net]:
            if inst == "PIN":
                continue
            if REPEATER.match(master(inst)) and pin == "A":
                pending.append(net_of.get((inst, out_pin(inst))))
            else:
                reached.add((inst, pin))
    gates = [n for n, c in components.items() if c["master"].startswith("ICG")]
    open_se = [n for n in scan_flops + gates if (n, "SE") not in reached]
    check.expect(not open_se, "scan enable", f"SE of {len(scan_flops)} scan flops and {len(gates)} clock gates "
                 f"on {enable_port}" + (f"; {len(open_se)} not, such as {open_se[0]}" if open_se else ""))
    check.note("scan enable", f"widest net of its tree drives {widest} pins")
    return widest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--utilization", type=float, default=50.0)
    parser.add_argument("--legal", action="store_true", help="the placement is legal, so every cell is held")
    parser.add_argument("--enable-fanout", type=int, help="widest net allowed in the scan enable's tree")
    args = parser.parse_args()

    geometry = json.loads(Path(args.geometry).read_text())
    settings = read_config(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    check = Check()
    check_outline(check, geometry, design, masters, args.utilization, args.legal)
    check_macros(check, geometry, design, masters)
    check_keepouts(check, geometry, design, masters, args.legal)
    check_pins(check, geometry, design, limits["routing"]["top_layer"])
    check_layers(check, settings, limits, design)
    widest = trace_scan(check, design, masters, int(settings["SCAN_CHAINS"]), settings["ASYNC_INPUT_PORTS"].split(),
                        settings["SCAN_ENABLE_PORT"], 0.10)
    if args.enable_fanout:
        check.expect(widest <= args.enable_fanout, "scan enable tree",
                     f"widest net {widest} pins, at most {args.enable_fanout}")

    for line in check.lines + check.failures:
        print(line)
    print(f"check_floorplan: {len(check.lines) - sum(l.startswith('note') for l in check.lines)} passed, "
          f"{len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
