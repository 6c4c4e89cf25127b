#!/usr/bin/env python3
"""Metal-only ECO descriptions: reads one into a Tcl plan for flow/metal_eco.tcl, and splices routed nets into a DEF."""
import argparse
import re
import sys

FUNCTIONS = ("dff", "nand2", "nor2", "inv", "buf", "aoi22", "oai22", "xor2")
TIES = ("tie0", "tie1")
NAME = r"[A-Za-z_][A-Za-z0-9_.$\[\]\\/]*"
PIN = re.compile(r"^(?P<inst>\S+)/(?P<pin>[A-Za-z0-9_]+)$")
CONNECTION = re.compile(r"^(?P<pin>[A-Za-z0-9_]+)=(?P<net>\S+)$")


class DescriptionError(Exception):
    pass


def tcl_word(text):
    return "{" + text + "}"


def parse(lines):
    """The description as a list of actions, each a dict; every line is read or the whole file is refused."""
    actions = []
    labels = set()
    new_nets = set()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        verb = words[0]

        def fail(reason):
            raise DescriptionError(f"line {number}: {reason}: {raw.rstrip()}")

        if verb == "net":
            if len(words) != 2 or not re.fullmatch(NAME, words[1]):
                fail("a new net takes one name")
            if words[1] in new_nets or words[1] in TIES:
                fail(f"net {words[1]} is declared twice or is a reserved name")
            new_nets.add(words[1])
            actions.append({"kind": "net", "net": words[1], "line": number})
        elif verb in ("gate", "register"):
            if len(words) < 4:
                fail(f"a {verb} takes a label, a function and its pins")
            label, function = words[1], words[2]
            if label in labels:
                fail(f"label {label} is used twice")
            labels.add(label)
            if verb == "register" and function != "dff":
                fail("a register is a dff")
            if verb == "gate" and function not in FUNCTIONS[1:]:
                fail(f"unknown gate function {function} (one of {' '.join(FUNCTIONS[1:])})")
            pins = {}
            clock = None
            for word in words[3:]:
                match = CONNECTION.match(word)
                if not match:
                    fail(f"{word} is not PIN=NET")
                pin, net = match.group("pin"), match.group("net")
                if pin == "clock":
                    if verb != "register":
                        fail("only a register takes a clock")
                    clock = net
                    continue
                if pin in pins:
                    fail(f"pin {pin} is given twice")
                pins[pin] = net
            if verb == "register":
                if clock is None:
                    fail("a register names its clock (clock=NAME)")
                for pin in ("CLK", "SE", "SI"):
                    if pin in pins:
                        fail(f"a register's {pin} is set by the stage, not by the description")
            actions.append({"kind": verb, "label": label, "function": function, "pins": pins,
                            "clock": clock or "", "line": number})
        elif verb == "disconnect":
            if len(words) != 2 or not PIN.match(words[1]):
                fail("disconnect takes one INSTANCE/PIN")
            actions.append({"kind": "disconnect", "pin": words[1], "line": number})
        elif verb == "connect":
            if len(words) != 3 or not PIN.match(words[1]):
                fail("connect takes INSTANCE/PIN and a net")
            if words[2] in TIES:
                fail("an existing cell's pin goes to a net, not to a spare group's tie")
            actions.append({"kind": "connect", "pin": words[1], "net": words[2], "line": number})
        else:
            fail(f"unknown action {verb}")
    if not actions:
        raise DescriptionError("the description holds no action")
    return actions


def write_plan(actions, handle):
    handle.write("set eco_actions {\n")
    for action in actions:
        fields = []
        for key in ("kind", "label", "function", "pin", "net", "clock", "line"):
            if key in action:
                fields += [key, tcl_word(str(action[key]))]
        if "pins" in action:
            pairs = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in action["pins"].items())
            fields += ["pins", "{" + pairs + "}"]
        handle.write("  {" + " ".join(fields) + "}\n")
    handle.write("}\n")


# DEF splicing: a net's entry in the NETS section runs from its '- NAME' line to the line that ends with ';'
def net_entries(lines):
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if stripped.startswith("END NETS"):
            break
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def splice(base_path, routed_path, nets_path, out_path):
    with open(nets_path) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    with open(base_path) as handle:
        base = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replacements = {}
    for net in nets:
        def_name = net
        if def_name not in base_entries:
            raise DescriptionError(f"splice: net {net} is not in {base_path}")
        if def_name not in routed_entries:
            raise DescriptionError(f"splice: net {net} is not in {routed_path}")
        start, end = routed_entries[def_name]
        entry = routed[start:end]
        if not any("ROUTED" in line for line in entry):
            raise DescriptionError(f"splice: net {net} has no routing in {routed_path}")
        replacements[base_entries[def_name][0]] = (base_entries[def_name][1], entry)
    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, entry = replacements[index]
            out.extend(entry)
            index = end
        else:
            out.append(base[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replacements)} nets taken from {routed_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="read a description and write the Tcl plan")
    plan.add_argument("description")
    plan.add_argument("--out", required=True)
    join = commands.add_parser("splice", help="replace nets of a DEF by their routed entries from another DEF")
    join.add_argument("--base", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--nets", required=True, help="file with one DEF net name a line")
    join.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "plan":
            with open(args.description) as handle:
                actions = parse(handle.readlines())
            with open(args.out, "w") as handle:
                write_plan(actions, handle)
            counts = {}
            for action in actions:
                counts[action["kind"]] = counts.get(action["kind"], 0) + 1
            print("plan: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
        else:
            splice(args.base, args.routed, args.nets, args.out)
    except DescriptionError as error:
        print(f"metal eco: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
