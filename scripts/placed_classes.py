#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CLASSES = [
    ("logic", "combinational cells of the netlist, with the placer's remapped cells"),
    ("flops", "scan flops and the lockup latch"),
    ("flop output inverters", "inverters whose input is a flop's QN"),
    ("clock gates", "integrated clock gates"),
    ("clock tree", "clock buffers, repeaters, dummy loads and the SRAM clock drivers"),
    ("port buffers", "buffers on input, output and scan ports"),
    ("hold buffers", "inserted by hold repair"),
    ("repair buffers", "inserted by setup, slew and capacitance repair"),
    ("spare cells", "spare groups and the high ties of the metal revision"),
    ("macros", "SRAMs"),
    ("tap cells", "well taps and end caps"),
    ("decap cells", "decoupling capacitors"),
    ("fill cells", "fillers"),
]
COUNTED = ["logic", "flops", "flop output inverters", "clock gates", "clock tree", "port buffers",
           "hold buffers", "repair buffers"]

component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
macro_line = re.compile(r"^MACRO\s+(\S+)")
size_line = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def master_class(name, master):
    if name.startswith(("spare_", "revision_tiehi_")):
        return "spare cells"
    if master.startswith("TAPCELL"):
        return "tap cells"
    if master.startswith("DECAP"):
        return "decap cells"
    if master.startswith("FILLER"):
        return "fill cells"
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "clock_", "sram_clock")) or master.startswith("CKINV"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output", "scan_in_buffer", "scan_out_buffer", "scan_en")):
        return "port buffers"
    if name.startswith(("rebuffer", "load_slew", "split", "wire", "max_")):
        return "repair buffers"
    return "logic"


def read_def(path):
    masters = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                if stripped.startswith("-"):
                    match = component_line.match(stripped)
                    if not match:
                        sys.exit(f"placed classes: FAIL unparsed component line: {stripped[:80]}")
                    masters[match.group(1)] = match.group(2)
                elif stripped and not stripped.startswith("+") and not stripped == ";":
                    sys.exit(f"placed classes: FAIL unparsed component line: {stripped[:80]}")
            elif section == "nets":
                statement += " " + stripped
                if stripped.endswith(";"):
                    head = statement.split("+", 1)[0]
                    nets.append(pin_pair.findall(head))
                    statement = ""
    return masters, nets


def read_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                macro = macro_line.match(line)
                if macro:
                    master = macro.group(1)
                size = size_line.match(line)
                if size and master:
                    areas[master] = float(size.group(1)) * float(size.group(2))
                    master = None
    return areas


def main():
    parser = argparse.ArgumentParser(description="placed instances of a DEF by class")
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the area of each class")
    args = parser.parse_args()

    try:
        masters, nets = read_def(args.def_file)
    except OSError as error:
        sys.exit(f"placed classes: FAIL {error}")
    if not masters or not nets:
        sys.exit(f"placed classes: FAIL no components or nets in {args.def_file}")

    classes = {name: master_class(name, master) for name, master in masters.items()}
    for pins in nets:
        if not any(classes.get(comp) == "flops" and pin == "QN" for comp, pin in pins):
            continue
        for comp, pin in pins:
            if pin == "A" and masters.get(comp, "").startswith("INV") and classes[comp] == "logic":
                classes[comp] = "flop output inverters"

    counts = Counter(classes.values())
    counted = sum(counts[name] for name in COUNTED)
    areas = Counter()
    if args.lef:
        try:
            sizes = read_areas(args.lef)
        except OSError as error:
            sys.exit(f"placed classes: FAIL {error}")
        unknown = sorted({master for master in masters.values() if master not in sizes})
        if unknown:
            sys.exit(f"placed classes: FAIL no size for {len(unknown)} masters, such as {unknown[0]}")
        for name, master in masters.items():
            areas[classes[name]] += sizes[master]
    with open(args.report, "w") as report:
        report.write(f"# written by scripts/placed_classes.py from {args.def_file}\n")
        for name, meaning in CLASSES:
            area = f"{areas[name]:10.1f} um2" if args.lef else ""
            report.write(f"{name:24s} {counts[name]:8d}{area}  {meaning}\n")
        cell_area = f"{sum(areas[name] for name in COUNTED):10.1f} um2" if args.lef else ""
        report.write(f"{'placed instances':24s} {counted:8d}{cell_area}  without macros, spares, taps, decap and fill\n")
        report.write(f"{'all components':24s} {len(masters):8d}\n")
    with open(args.report) as report:
        print(report.read(), end="")


if __name__ == "__main__":
    main()
