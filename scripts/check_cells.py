#!/usr/bin/env python3
"""Count the instances of a netlist or DEF that lie outside the yield-approved cell list.

Exit status: 0 when every instance is on the list (and the SLVT share is within its limit, if one is given),
1 when some are not, 2 when the input can't be read.
"""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

VT_SUFFIX = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")


def read_names(path):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing: run the cell list first")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise InputError(f"{path} is empty")
    return names


def read_reasons(path):
    reasons = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["cell", "vt"] or "rules" not in header:
            raise InputError(f"{path}: unexpected header {header}")
        column = header.index("rules")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            reasons[fields[0]] = fields[column]
    return reasons


TOKEN = re.compile(r"""\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+|"[^"]*"|[()\[\]{},.;:#=+\-~&|^!?*/<>]""")


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise InputError(f"text not understood near '{gap.strip()[:40]}'")
        position = match.end()
        token = match.group(0)
        if token == "endmodule" and not statement:
            yield ["endmodule"]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if text[position:].strip():
        raise InputError(f"text not understood near '{text[position:].strip()[:40]}'")
    if statement:
        raise InputError(f"statement without an end: '{' '.join(statement[:8])}'")


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign", "parameter",
                "localparam", "timescale"}


def parse_verilog(text):
    """{module: [(cell type, instance name)]} of a structural netlist."""
    modules = {}
    current = None
    for statement in verilog_statements(text):
        head = statement[0]
        if head == "module":
            if current is not None:
                raise InputError(f"module {statement[1]} starts inside module {current}")
            current = statement[1]
            modules[current] = []
        elif head == "endmodule":
            if current is None:
                raise InputError("endmodule without a module")
            current = None
        elif current is None:
            raise InputError(f"'{' '.join(statement[:6])}' stands outside a module")
        elif head in DECLARATIONS:
            continue
        else:
            name_at = 1
            if len(statement) > 2 and statement[1] == "#":
                depth = 0
                for index in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    if depth == 0:
                        name_at = index + 1
                        break
            if (name_at + 1 >= len(statement) or statement[name_at + 1] != "("
                    or not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", head)):
                raise InputError(f"statement not understood: '{' '.join(statement[:8])}'")
            modules[current].append((head.lstrip("\\"), statement[name_at].lstrip("\\")))
    if current is not None:
        raise InputError(f"module {current} has no endmodule")
    if not modules:
        raise InputError("no module found")
    return modules


def flatten(modules, top):
    """[(cell, instance path)] of every leaf instance under the top."""
    leaves = []

    def walk(module, path, depth):
        if depth > 64:
            raise InputError(f"hierarchy under {module} is deeper than 64 levels or recursive")
        for cell, instance in modules[module]:
            if cell in modules:
                walk(cell, path + instance + "/", depth + 1)
            else:
                leaves.append((cell, path + instance))

    walk(top, "", 0)
    return leaves


def verilog_instances(path, top):
    modules = parse_verilog(read_text(path))
    if top is None:
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"cannot tell the top module among {tops}: give --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"module {top} is not in {path}")
    return flatten(modules, top)


def def_instances(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    leaves = []
    body = section.group(2)
    entries = [entry.strip() for entry in re.split(r";\s*(?=-|\Z)", body.strip()) if entry.strip()]
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise InputError(f"component not understood: '{entry[:60]}'")
        leaves.append((fields[2], fields[1].replace("\\", "")))
    if len(leaves) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(leaves)}")
    return leaves


def voltage(cell):
    for suffix, name in VT_SUFFIX:
        if cell.endswith(suffix):
            return name
    return None


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = read_text(path)
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              flags=re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def unit_of(instance):
    head = re.split(r"[./]", instance, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def default_lefs():
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return ([os.path.join(lef, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
            + [os.path.join(lef, f"fakeram7_256x{bits}.lef") for bits in (34, 32)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="structural Verilog netlist, or DEF (.def, .def.gz)")
    parser.add_argument("--cells", default="build/cells", help="folder written by the cell list")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_*"], help="patterns of hard macros")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT instances")
    parser.add_argument("--lef", nargs="*", default=default_lefs(), help="LEF files that give cell areas")
    parser.add_argument("--units", help="write cells, flops, clock gates, SLVT cells and area by unit to this file")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    try:
        allowed = set(read_names(os.path.join(args.cells, "allowed.txt")))
        barred = set(read_names(os.path.join(args.cells, "dont_use.txt")))
        exempt = set(read_names(os.path.join(args.cells, "exempt.txt")))
        reasons = read_reasons(os.path.join(args.cells, "removed.tsv"))
        if re.search(r"\.def(\.gz)?$", args.design):
            leaves = def_instances(args.design)
        else:
            leaves = verilog_instances(args.design, args.top)
        if not leaves:
            raise InputError(f"{args.design} holds no instance")
        areas = lef_areas(args.lef) if args.units else {}
    except InputError as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 2

    counts = Counter(cell for cell, _ in leaves)
    examples = defaultdict(list)
    units = defaultdict(Counter)
    unit_area = defaultdict(float)
    missing_area = set()
    by_vt = Counter()
    physical = macros = standard = 0
    for cell, instance in leaves:
        unit = unit_of(instance)
        if cell in exempt:
            physical += 1
            kind = "physical"
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.macros):
            macros += 1
            kind = "macros"
        else:
            standard += 1
            by_vt[voltage(cell) or "other"] += 1
            kind = "cells"
            if cell in barred or cell not in allowed:
                if len(examples[cell]) < 3:
                    examples[cell].append(instance)
            if cell.startswith(("DFF", "SDF")):
                units[unit]["flops"] += 1
            if cell.startswith("ICG"):
                units[unit]["clock_gates"] += 1
            if voltage(cell) == "SLVT":
                units[unit]["slvt"] += 1
        units[unit][kind] += 1
        if args.units:
            if cell in areas:
                unit_area[unit] += areas[cell]
            else:
                missing_area.add(cell)

    off_list = {}
    for cell, count in counts.items():
        if cell in barred:
            off_list[cell] = (count, reasons.get(cell, "on the dont-use list"))
        elif cell not in allowed and cell not in exempt and not any(
                fnmatch.fnmatchcase(cell, pattern) for pattern in args.macros):
            off_list[cell] = (count, "not a cell of the kit's Liberty")

    lines = [f"design {args.design}", f"standard cells {standard}, physical-only {physical}, macros {macros}"]
    for name in ("LVT", "RVT", "SLVT", "other"):
        share = 100.0 * by_vt[name] / standard if standard else 0.0
        lines.append(f"vt {name} {by_vt[name]} {share:.1f}%")
    total_off = sum(count for count, _ in off_list.values())
    lines.append(f"off the list {total_off} instances of {len(off_list)} cells")
    for cell, (count, reason) in sorted(off_list.items()):
        lines.append(f"  {cell} {count} ({reason}) e.g. {', '.join(examples[cell])}")

    failed = total_off > 0
    slvt_share = 100.0 * by_vt["SLVT"] / standard if standard else 0.0
    if args.max_slvt_pct is not None and slvt_share > args.max_slvt_pct:
        lines.append(f"SLVT share {slvt_share:.1f}% is over {args.max_slvt_pct:g}%")
        failed = True

    if args.units:
        if missing_area:
            lines.append(f"note: no LEF size, so no area, for {', '.join(sorted(missing_area))}")
        rows = ["unit\tcells\tflops\tclock_gates\tslvt\tmacros\tphysical\tarea_um2"]
        for unit in sorted(units, key=lambda name: -units[name]["cells"]):
            entry = units[unit]
            rows.append(f"{unit}\t{entry['cells']}\t{entry['flops']}\t{entry['clock_gates']}\t{entry['slvt']}\t"
                        f"{entry['macros']}\t{entry['physical']}\t{unit_area[unit]:.1f}")
        total = Counter()
        for entry in units.values():
            total.update(entry)
        rows.append(f"all\t{total['cells']}\t{total['flops']}\t{total['clock_gates']}\t{total['slvt']}\t"
                    f"{total['macros']}\t{total['physical']}\t{sum(unit_area.values()):.1f}")
        with open(args.units, "w") as handle:
            handle.write("\n".join(rows) + "\n")

    lines.append("CELLS FAIL" if failed else "CELLS PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
