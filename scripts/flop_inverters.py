#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP_PREFIXES = ("DFF", "SDF")
BUFFER_PREFIXES = ("BUF", "HB")
FIXED_LOADS = ("port", "SRAM pin", "flop D", "flop SI", "flop SE", "clock gate", "inverter")
COLUMNS = ["flop D", "flop SI", "SRAM pin", "port", "clock gate", "inverter", "gate takes it", "gate does not"]

# cell functions over the input pins in sorted order
FUNCTIONS = {
    "AND": all, "OR": any,
    "NAND": lambda v: not all(v), "NOR": lambda v: not any(v),
    "XOR": lambda v: v[0] != v[1], "XNOR": lambda v: v[0] == v[1],
    "AO21": lambda v: (v[0] and v[1]) or v[2], "AOI21": lambda v: not ((v[0] and v[1]) or v[2]),
    "OA21": lambda v: (v[0] or v[1]) and v[2], "OAI21": lambda v: not ((v[0] or v[1]) and v[2]),
    "AO22": lambda v: (v[0] and v[1]) or (v[2] and v[3]),
    "AOI22": lambda v: not ((v[0] and v[1]) or (v[2] and v[3])),
    "OA22": lambda v: (v[0] or v[1]) and (v[2] or v[3]),
    "OAI22": lambda v: not ((v[0] or v[1]) and (v[2] or v[3])),
    "MAJ": lambda v: sum(v) >= 2, "MAJI": lambda v: sum(v) < 2,
}

instance_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
module_pattern = re.compile(r"^\s*module\s", re.M)
rtl_instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.S)


def base_type(master):
    if master.startswith("fakeram"):
        return "SRAM"
    return re.sub(r"x[p\d]\w*$", "", master.split("_ASAP7")[0])


def function_of(kind):
    match = re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)(\d)$", kind)
    if match:
        return FUNCTIONS[match.group(1)], int(match.group(2))
    if kind in FUNCTIONS:
        return FUNCTIONS[kind], 3 if kind.startswith("MAJ") else sum(map(int, re.sub(r"\D", "", kind)))
    return None, 0


# a literal is (variable, polarity at the pin, polarities of the variable that exist as nets)
def takes_inversion(kind, literals, allowed):
    function, count = function_of(kind)
    if function is None:
        return False
    variables = sorted({variable for variable, _, _ in literals})

    def table(cell, pins):
        rows = []
        for values in itertools.product((False, True), repeat=len(variables)):
            value = dict(zip(variables, values))
            rows.append(bool(cell([value[v] == p for v, p in pins])))
        return rows

    target = table(function, [(v, p) for v, p, _ in literals])
    for other in allowed:
        cell, inputs = function_of(other)
        if cell is None or inputs != count:
            continue
        for order in itertools.permutations(literals):
            for polarities in itertools.product(*[offer for _, _, offer in order]):
                if table(cell, [(v, p) for (v, _, _), p in zip(order, polarities)]) == target:
                    return True
    return False


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(module_pattern.findall(text)) != 1:
        sys.exit(f"flop inverters: FAIL {path} is not one flat module")
    outputs = set()
    for direction, names in port_pattern.findall(text):
        if direction == "output":
            outputs.update(name.strip() for name in names.split(","))
    cells = {}
    for master, name, body in instance_pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, net in pin_pattern.findall(body):
            nets = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
            pins.extend((pin, part) for part in nets if part)
        cells[name.strip()] = (master, pins)
    if not cells:
        sys.exit(f"flop inverters: FAIL no cells in {path}")
    return cells, outputs, assign_pattern.findall(text)


def module_map(rtl_files):
    modules = {}
    for path in rtl_files:
        with open(path) as handle:
            text = re.sub(r"//.*", "", handle.read())
        for module, instance in rtl_instance.findall(text):
            modules[instance] = module
    return modules


def register_group(flop, modules):
    parts = flop.lstrip("\\").split("$")[0].split(".")
    depth = 0
    while depth < len(parts) - 1 and re.match(r"(u|g)_\w+(\[\d+\])?$", parts[depth]):
        depth += 1
    units = [re.sub(r"\[\d+\]", "", part) for part in parts[:depth] if part.startswith("u_")]
    module = modules.get(units[-1], units[-1]) if units else "top"
    return module + "." + re.sub(r"\[\d+\]", "", ".".join(parts[depth:]))


def classify(cells, outputs, aliases, allowed):
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    port_nets = {net for net in list(drivers) + list(loads) if net.split("[")[0] in outputs}
    port_nets.update(source for target, source in aliases if target.split("[")[0] in outputs)
    verdicts = {}

    def is_inverter(name):
        return cells[name][0].startswith("INV")

    def output_of(name):
        return next(net for pin, net in cells[name][1] if pin == "Y")

    def input_of(name):
        return next(net for pin, net in cells[name][1] if pin == "A")

    # both look through buffers
    def sinks(net):
        found = [(None, "port")] if net in port_nets else []
        for name, pin in loads[net]:
            if cells[name][0].startswith(BUFFER_PREFIXES):
                found.extend(sinks(output_of(name)))
            else:
                found.append((name, pin))
        return found

    def source(net):
        driver = drivers.get(net)
        while driver and cells[driver[0]][0].startswith(BUFFER_PREFIXES):
            net = input_of(driver[0])
            driver = drivers.get(net)
        return driver, net

    def sink_kind(name, pin):
        if name is None:
            return "port", False
        master = cells[name][0]
        kind = base_type(master)
        if master.startswith(FLOP_PREFIXES):
            return {"SI": "flop SI", "SE": "flop SE"}.get(pin, "flop D"), False
        if kind == "SRAM":
            return "SRAM pin", False
        if master.startswith("ICG"):
            return "clock gate", False
        if kind == "INV":
            return "inverter", False

        # every QN inverter on the gate goes at once, so its pin can only take the QN net; the other
        # inverted inputs can take either net
        literals = []
        for pin_name, net in sorted(cells[name][1]):
            if pin_name in OUTPUT_PINS:
                continue
            driver, net = source(net)
            if driver and is_inverter(driver[0]):
                inverted = source(input_of(driver[0]))
                on_qn = inverted[0] is not None and inverted[0][1] == "QN"
                literals.append((inverted[1], False, (True,) if on_qn else (True, False)))
            else:
                literals.append((net, True, (True,)))
        names = {}
        key = (kind,) + tuple((names.setdefault(v, len(names)), p, o) for v, p, o in literals)
        if key not in verdicts:
            verdicts[key] = takes_inversion(kind, literals, allowed)
        return kind, verdicts[key]

    rows = []
    for name, (master, pins) in cells.items():
        if not master.startswith("INV") or not pins:
            continue
        driver, net = source(input_of(name))
        if driver and driver[1] == "QN" and cells[driver[0]][0].startswith(FLOP_PREFIXES):
            behind = net != input_of(name)
            rows.append((driver[0], name, behind, [sink_kind(*sink) for sink in sinks(output_of(name))]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="inverters on flop QN pins, by register and by what they drive")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="folder with allowed.txt of the cell list")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--behind-buffers", action="store_true", help="count inverters behind buffers on a QN too")
    parser.add_argument("--groups", type=int, default=25, help="largest groups listed apart")
    args = parser.parse_args()

    with open(f"{args.cells}/allowed.txt") as handle:
        allowed = {base_type(line.strip()) for line in handle if line.strip()}
    with open(args.design) as handle:
        modules = module_map(json.load(handle)["files"])
    cells, outputs, aliases = read_netlist(args.netlist)
    rows = classify(cells, outputs, aliases, allowed)
    counted = [row for row in rows if args.behind_buffers or not row[2]]
    if not counted:
        sys.exit(f"flop inverters: FAIL no inverter on a QN in {args.netlist}")

    groups = defaultdict(lambda: [0, 0, Counter()])
    gate_loads = defaultdict(Counter)
    for flop, inverter, behind, kinds in counted:
        entry = groups[register_group(flop, modules)]
        entry[0] += 1
        entry[1] += bool(kinds) and all(takes for _, takes in kinds)
        for kind, takes in kinds:
            if kind in FIXED_LOADS:
                entry[2][kind] += 1
            else:
                entry[2]["gate takes it" if takes else "gate does not"] += 1
                gate_loads[kind][takes] += 1

    ordered = sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))
    listed = ordered[:args.groups]
    if len(ordered) > args.groups:
        rest = [0, 0, Counter()]
        for _, (count, removable, kinds) in ordered[args.groups:]:
            rest[0] += count
            rest[1] += removable
            rest[2].update(kinds)
        listed.append((f"{len(ordered) - args.groups} other registers", rest))
    total = [len(counted), sum(entry[1] for entry in groups.values()), Counter()]
    for entry in groups.values():
        total[2].update(entry[2])
    listed.append(("total", total))

    behind = sum(row[2] for row in rows)
    names = Counter(re.sub(r"\d.*", "", row[1].lstrip("\\").split(".")[-1]) or "other" for row in counted)
    print(f"flop output inverters in {args.netlist}: {len(rows) - behind} on a QN net, {behind} more behind "
          f"buffers; {'both' if args.behind_buffers else 'the first'} counted below")
    print("by instance name: " + ", ".join(f"{name}* {count}" for name, count in names.most_common()))
    print(f"removable at the same register polarity: {total[1]}")
    complement = sum(1 for row in counted if any(kind == "flop D" for kind, _ in row[3])
                     and all(kind == "flop D" or takes for kind, takes in row[3]))
    print(f"removable if the flops that they load held the complement: {complement}")
    fanout = Counter()
    for row in counted:
        if row[3] and not any(kind in FIXED_LOADS for kind, _ in row[3]):
            size = len(row[3])
            fanout["1" if size == 1 else "2-3" if size < 4 else "4-7" if size < 8 else "8+"] += 1
    print(f"with gate loads only: {sum(fanout.values())}, by loads: "
          + ", ".join(f"{size} {fanout[size]}" for size in ("1", "2-3", "4-7", "8+")))
    print()
    width = max(len(name) for name, _ in listed) + 2
    print(f"{'register':{width}s}{'inverters':>10s}{'removable':>10s}" + "".join(f"{c:>14s}" for c in COLUMNS))
    for name, (count, removable, kinds) in listed:
        print(f"{name:{width}s}{count:10d}{removable:10d}" + "".join(f"{kinds[c]:14d}" for c in COLUMNS))

    print()
    print(f"{'gate load':14s}{'takes it':>10s}{'does not':>10s}")
    for kind, counts in sorted(gate_loads.items(), key=lambda item: -sum(item[1].values())):
        print(f"{kind:14s}{counts[True]:10d}{counts[False]:10d}")


if __name__ == "__main__":
    main()
