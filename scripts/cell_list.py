#!/usr/bin/env python3
"""Build the yield-approved cell list of the ASAP7 kit from its installed Liberty.

Writes into the output folder:
  allowed.txt   cells on the list, one a line
  dont_use.txt  cells that every stage of the flow bars, one a line
  removed.tsv   each barred cell with its threshold voltage and the rules that remove it
  exempt.txt    physical-only cells (in the LEF, without timing), which the list does not cover
  vt_counts.tsv cells on the list and removed, by threshold voltage
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

VOLTAGES = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
COMPLEX_FAMILIES = ("AO", "OA")
SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LEF_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# cells the flow bars on top of the yield rules
FLOW_BARS = {
    "DFFHQx4": "flow: the only flop with a Q output, so the scan swap has no twin for it",
}

WEAKEST_DRIVE = 0.5
STACK_LIMIT = 3
NAND_NOR_LIMIT = 4


class LibertyError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="ascii", errors="replace")
    return open(path, encoding="ascii", errors="replace")


def read_liberty(path):
    """Cells of one file: {name: {"outputs": {pin: function}, "ff": bool, "latch": bool, "icg": bool}}."""
    cells = {}
    stack = []
    cell = None
    pin = None
    in_comment = False
    keys = ("function", "direction", "clock_gating_integrated_cell")
    with open_text(path) as handle:
        for line in handle:
            if in_comment or "/*" in line:
                text = ""
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            in_comment = False
                            rest = rest[end + 2:]
                    else:
                        begin = rest.find("/*")
                        if begin < 0:
                            text += rest
                            rest = ""
                        else:
                            text += rest[:begin]
                            in_comment = True
                            rest = rest[begin + 2:]
                line = text
            if "{" not in line and "}" not in line:
                if cell is None or not any(key in line for key in keys):
                    continue
                attribute = re.match(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif len(stack) == 3 and pin is not None and stack[-1] == "pin":
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                continue
            stripped = line.strip()
            opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            closes = stripped.count("}") - stripped.count("{")
            if opened:
                kind, args = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                closes += 1
                if kind == "cell" and len(stack) == 2:
                    cell = {"outputs": {}, "ff": False, "latch": False, "icg": False}
                    cells[args] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = {"name": args, "direction": None, "function": None}
                elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                    cell[kind] = True
            elif stripped.count("{"):
                raise LibertyError(f"{path}: group not understood: '{stripped[:60]}'")
            for _ in range(max(closes, 0)):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces near '{stripped[:60]}'")
                kind = stack.pop()
                if kind == "pin" and len(stack) == 2 and pin is not None:
                    if pin["direction"] == "output" and pin["function"]:
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                elif kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise LibertyError(f"{path}: file ends inside a group")
    if not cells:
        raise LibertyError(f"{path}: no cell found")
    return cells


def tokenize(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise LibertyError(f"function '{function}' holds characters that are not understood")
    return tokens


def parse_function(function):
    """Liberty function to a nested tuple: ("var", name), ("const", v), ("not", x), ("and"|"or"|"xor", [x..])."""
    tokens = tokenize(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{function}'")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected '{token}' in '{function}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def xor_of():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def sum_of():
        terms = [xor_of()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_of())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = sum_of()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{function}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for child in tree[1]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(function):
    tree = parse_function(function)
    names = sorted(variables(tree))
    table = {}
    for bits in itertools.product((0, 1), repeat=len(names)):
        table[bits] = evaluate(tree, dict(zip(names, bits)))
    return names, table


def prime_implicants(names, table, value):
    """Prime implicants of (table == value), each as a dict {variable: polarity}."""
    # a cube is an implicant when both of its halves are, so settle cubes in order of their free variables
    cubes = sorted(itertools.product((0, 1, None), repeat=len(names)), key=lambda cube: cube.count(None))
    implicant = {}
    for cube in cubes:
        if None not in cube:
            implicant[cube] = table[cube] == value
            continue
        index = cube.index(None)
        implicant[cube] = (implicant[cube[:index] + (0,) + cube[index + 1:]]
                           and implicant[cube[:index] + (1,) + cube[index + 1:]])
    primes = []
    for cube, holds in implicant.items():
        if not holds:
            continue
        wider = (cube[:i] + (None,) + cube[i + 1:] for i, literal in enumerate(cube) if literal is not None)
        if not any(implicant[other] for other in wider):
            primes.append({names[i]: literal for i, literal in enumerate(cube) if literal is not None})
    return primes


STACK_CACHE = {}


def tallest_stack(function):
    """Series devices on the longest path of either network: the largest prime implicant of the function
    (pull-down of its complement) or of its complement (pull-up)."""
    if function not in STACK_CACHE:
        names, table = truth_table(function)
        sizes = [len(p) for value in (0, 1) for p in prime_implicants(names, table, value)]
        STACK_CACHE[function] = max(sizes) if sizes else 0
    return STACK_CACHE[function]


def nand_nor_inputs(function):
    """Inputs of a NAND or NOR, or 0 if the function is neither."""
    names, table = truth_table(function)
    if len(names) < 2:
        return 0
    ones = [bits for bits, value in table.items() if value]
    zeros = [bits for bits, value in table.items() if not value]
    if zeros == [tuple(1 for _ in names)]:
        return len(names)
    if ones == [tuple(0 for _ in names)]:
        return len(names)
    return 0


def drive_strength(cell):
    base = cell.split("_ASAP7")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?([A-Za-z]*)$", base)
    if not match or (not match.group(1) and not match.group(2)):
        return None
    whole = int(match.group(1)) if match.group(1) else 0
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def base_name(cell):
    return cell.split("_ASAP7")[0]


def library_files(lib_dir, family, voltage, corner):
    pattern = os.path.join(lib_dir, f"asap7sc7p5t_{family}_{voltage}_{corner}_nldm_*.lib*")
    paths = sorted({os.path.realpath(path) for path in glob.glob(pattern)})
    if len(paths) != 1:
        raise LibertyError(f"expected one Liberty file for {family} {voltage} {corner}, found {len(paths)}: {pattern}")
    return paths[0]


def lef_macros(path):
    with open(path, encoding="ascii", errors="replace") as handle:
        return re.findall(r"^MACRO\s+(\S+)", handle.read(), flags=re.M)


def rules_for(cell, voltage, family, info):
    rules = []
    drive = drive_strength(cell)
    if drive is not None and drive < WEAKEST_DRIVE:
        rules.append(f"drive x{drive:g} is weaker than xp5")
    if family in COMPLEX_FAMILIES:
        for pin, function in info["outputs"].items():
            stack = tallest_stack(function)
            if stack >= STACK_LIMIT:
                rules.append(f"{pin} = {function} has a stack of {stack} inputs")
    if family == "SIMPLE":
        for pin, function in info["outputs"].items():
            inputs = nand_nor_inputs(function)
            if inputs >= NAND_NOR_LIMIT:
                rules.append(f"{pin} = {function} is a NAND or NOR of {inputs} inputs")
    if voltage == "SLVT" and info["ff"]:
        rules.append("SLVT flip-flop")
    if voltage == "SLVT" and info["icg"]:
        rules.append("SLVT clock gate")
    if base_name(cell) in FLOW_BARS:
        rules.append(FLOW_BARS[base_name(cell)])
    return rules


def build(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    cells = {}
    for voltage in VOLTAGES:
        for family in FAMILIES:
            seen = {}
            for corner in CORNERS:
                path = library_files(lib_dir, family, voltage, corner)
                for name, info in read_liberty(path).items():
                    if not name.endswith("_ASAP7_75t_" + SUFFIX[voltage]):
                        raise LibertyError(f"{path}: {name} does not carry the {voltage} suffix")
                    signature = (tuple(sorted(info["outputs"].items())), info["ff"], info["latch"], info["icg"])
                    seen.setdefault(name, {})[corner] = signature
                    cells[name] = {"voltage": voltage, "family": family, "info": info}
            for name, corners in seen.items():
                if set(corners) != set(CORNERS):
                    raise LibertyError(f"{name} lacks the corners {sorted(set(CORNERS) - set(corners))}")
                if len(set(corners.values())) != 1:
                    raise LibertyError(f"{name} has different functions at different corners")
    exempt = {}
    for voltage in VOLTAGES:
        lef = os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{LEF_TAG[voltage]}_1x_220121a.lef")
        for name in lef_macros(lef):
            if name not in cells:
                exempt[name] = voltage
    return cells, exempt


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    try:
        cells, exempt = build(args.platform)
        decisions = {name: rules_for(name, entry["voltage"], entry["family"], entry["info"])
                     for name, entry in sorted(cells.items())}
    except (LibertyError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 2

    allowed = [name for name, rules in decisions.items() if not rules]
    barred = [name for name, rules in decisions.items() if rules]
    if not allowed or not barred:
        print("cell_list: the rules left an empty list", file=sys.stderr)
        return 2
    for needed in ("ICGx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R",
                   "DLLx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"):
        if needed not in allowed:
            print(f"cell_list: {needed}, which the flow depends on, is off the list", file=sys.stderr)
            return 2

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "allowed.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in allowed))
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in barred))
    with open(os.path.join(args.out, "exempt.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(exempt)))
    with open(os.path.join(args.out, "removed.tsv"), "w") as handle:
        handle.write("cell\tvt\tfamily\trules\n")
        for name in barred:
            entry = cells[name]
            handle.write(f"{name}\t{entry['voltage']}\t{entry['family']}\t{'; '.join(decisions[name])}\n")

    rule_keys = (("drive", "weaker than xp5"), ("stack", "stack of"), ("nand_nor", "NAND or NOR"),
                 ("slvt_flop", "SLVT flip-flop"), ("slvt_gate", "SLVT clock gate"), ("flow", "flow:"))
    lines = ["vt\tliberty\tallowed\tremoved\t" + "\t".join(key for key, _ in rule_keys) + "\tphysical_exempt"]
    for voltage in VOLTAGES:
        names = [name for name in cells if cells[name]["voltage"] == voltage]
        removed = [name for name in names if decisions[name]]
        counts = [sum(1 for name in removed if any(text in rule for rule in decisions[name]))
                  for _, text in rule_keys]
        physical = sum(1 for name in exempt if exempt[name] == voltage)
        lines.append(f"{voltage}\t{len(names)}\t{len(names) - len(removed)}\t{len(removed)}\t"
                     + "\t".join(str(count) for count in counts) + f"\t{physical}")
    lines.append(f"all\t{len(cells)}\t{len(allowed)}\t{len(barred)}\t"
                 + "\t".join("" for _ in rule_keys) + f"\t{len(exempt)}")
    with open(os.path.join(args.out, "vt_counts.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
