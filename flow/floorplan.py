#!/usr/bin/env python3
"""Outline, bands, macro slots and pin spans of mdd, and their report on a placed layout."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SITE_W = 0.054
ROW_H = 0.27
DIE_MARGIN = 2.16
MACRO_HALO = 2.0
CHANNEL = 5.0
STATE_MACRO = "fakeram7_256x34"
SCHEMA_MACRO = "fakeram7_256x32"
BANKS = 8

# plain flop to its scan twin; the twin's area replaces the flop's at the floorplan
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFHQx4": "SDFHx4",
    "DFFLQNx1": "SDFLx1",
    "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3",
    "DFFLQx4": "SDFLx4",
}

NOMINAL_BANDS = [("south", 46.0), ("street", 26.0), ("sram", 46.0), ("north", 24.0)]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def read_netlist_masters(path, top):
    """Count the cells of the top module of a flat netlist."""
    masters = Counter()
    inside = False
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    cell = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = stripped.split()[1].split("(")[0] == top
                continue
            if stripped.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = cell.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(1)] += 1
    return masters


def cell_area(masters, sizes):
    standard = 0.0
    macros = 0.0
    scan_extra = 0.0
    flops = 0
    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    for master, count in masters.items():
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height * count
            continue
        standard += width * height * count
        base, _, flavour = master.partition("_ASAP7_75t_")
        twin = SCAN_TWIN.get(base)
        if twin:
            twin_width = sizes[f"{twin}_ASAP7_75t_{flavour}"][0]
            scan_extra += (twin_width - width) * height * count
            flops += count
    return standard, scan_extra, macros, flops


def band_table(core_height, weights):
    fixed = sum(height for _, height in NOMINAL_BANDS)
    spare = core_height - fixed
    if spare < -1e-6:
        sys.exit(f"floorplan: core height {core_height:.2f} um is below the band table's {fixed:.1f} um")
    share = sum(weights[name] for name, _ in NOMINAL_BANDS)
    bands = []
    bottom = 0.0
    for index, (name, height) in enumerate(NOMINAL_BANDS):
        height += spare * weights[name] / share
        top = core_height if index == len(NOMINAL_BANDS) - 1 else snap(bottom + height, ROW_H)
        bands.append({"name": name, "y0": round(bottom, 4), "y1": round(top, 4)})
        bottom = top
    return bands


def track_aligned_y(target, flipped):
    """Lowest row edge at or above target where the macro's M4 pins sit on M4 tracks.

    M4 tracks lie at 0.012 + 0.048 n from the die origin and the fakeram pins at
    0.060 + 0.528 k from the macro's lower edge, or 0.060 from its upper edge when
    the macro is flipped in y, which moves the rule by half a track.
    """
    rows = math.ceil((target - 1e-9) / ROW_H)
    while True:
        y = rows * ROW_H
        offset = (y + (42.0 - 0.060 if flipped else 0.060) - 0.012) / 0.048
        if abs(offset - round(offset)) < 1e-6:
            return round(y, 4)
        rows += 1


def plan(args):
    sizes = read_lef_sizes(args.lef)
    masters = read_netlist_masters(args.netlist, args.top)
    standard, scan_extra, macros, flops = cell_area(masters, sizes)
    state_count = masters.get(STATE_MACRO, 0)
    schema_count = masters.get(SCHEMA_MACRO, 0)
    if state_count != 2 * BANKS or schema_count != 2:
        sys.exit(f"floorplan: expected 16 {STATE_MACRO} and 2 {SCHEMA_MACRO}, found {state_count} and {schema_count}")

    state_w, state_h = sizes[STATE_MACRO]
    schema_w, schema_h = sizes[SCHEMA_MACRO]
    pair_w = 2 * state_w + CHANNEL

    total = standard + scan_extra + macros
    if args.outline:
        width, height = args.outline
        source = "frozen"
    else:
        area = total / args.utilization
        height = math.sqrt(area / args.aspect)
        width = height * args.aspect
        source = "sized from the netlist"
    width = snap(width, SITE_W)
    height = snap(height, ROW_H)
    least_width = BANKS * pair_w
    if width < least_width:
        sys.exit(f"floorplan: core width {width} um cannot hold the SRAM row ({least_width:.1f} um)")

    weights = dict(zip(("south", "street", "sram", "north"), args.band_weights))
    bands = band_table(height, weights)
    band = {entry["name"]: entry for entry in bands}

    lx = ly = DIE_MARGIN
    core = [lx, ly, round(lx + width, 4), round(ly + height, 4)]
    die = [0.0, 0.0, round(core[2] + DIE_MARGIN, 4), round(core[3] + DIE_MARGIN, 4)]

    # state SRAMs: eight face-to-face pairs, end pairs flush with the core edges
    gap = (width - BANKS * pair_w) / (BANKS - 1)
    sram_y = track_aligned_y(ly + band["sram"]["y0"] + MACRO_HALO, flipped=True)
    band["sram"]["y0"] = round(math.floor((sram_y - MACRO_HALO - ly) / ROW_H + 1e-9) * ROW_H, 4)
    band["street"]["y1"] = band["sram"]["y0"]
    band["sram"]["y1"] = round(math.ceil((sram_y + state_h + MACRO_HALO - ly) / ROW_H - 1e-9) * ROW_H, 4)
    band["north"]["y0"] = band["sram"]["y1"]
    if band["north"]["y1"] - band["north"]["y0"] < 20.0:
        sys.exit("floorplan: the north band is under 20 um")
    state_slots = []
    channels = []
    backs = []
    for bank in range(BANKS):
        west = snap_down(lx + bank * (pair_w + gap), SITE_W)
        east = snap(west + state_w + CHANNEL, SITE_W)
        if bank == BANKS - 1:
            east = round(core[2] - state_w, 4)
            west = snap_down(east - CHANNEL - state_w, SITE_W)
        state_slots.append({"bank": bank, "side": 0, "x": west, "y": sram_y, "orient": "R180"})
        state_slots.append({"bank": bank, "side": 1, "x": east, "y": sram_y, "orient": "MX"})
        channels.append([round(west + state_w, 4), sram_y, east, round(sram_y + state_h, 4)])
        if bank:
            previous_east = state_slots[-3]["x"] + state_w
            backs.append([round(previous_east, 4), sram_y, west, round(sram_y + state_h, 4)])
    keepout = [lx, round(ly + band["sram"]["y0"], 4), core[2], round(ly + band["sram"]["y1"], 4)]

    # schema SRAMs at the south corners, pins towards their walkers
    schema_y = track_aligned_y(ly, flipped=False)
    schema_slots = [
        {"feed": "a", "x": lx, "y": schema_y, "orient": "MY"},
        {"feed": "b", "x": round(core[2] - schema_w, 4), "y": schema_y, "orient": "R0"},
    ]

    # pin groups by edge, in die coordinates
    middle = round(die[2] / 2, 4)
    # capture pins stay beside the north band: beside the SRAM row they pull their buffers into the street
    north_top = core[3] - 1.0
    cap_span = min(30.0, band["north"]["y1"] - band["north"]["y0"] - 2.0)
    pins = [
        {"group": "feed_a", "ports": r"^feed_a_", "edge": "south", "layers": ["M5"],
         "span": [round(lx + schema_w + 6.0, 3), round(middle - 22.0, 3)]},
        {"group": "ahb", "ports": r"^ahb_", "edge": "south", "layers": ["M5"],
         "span": [round(middle - 18.0, 3), round(middle - 1.0, 3)]},
        {"group": "clock", "ports": r"^clk$", "edge": "south", "layers": ["M5"],
         "span": [middle, middle]},
        {"group": "control", "ports": r"^(hclk|rst_n|hresetn|scan_en|scan_in|scan_out)", "edge": "south",
         "layers": ["M5"], "span": [round(middle + 1.0, 3), round(middle + 12.0, 3)]},
        {"group": "feed_b", "ports": r"^feed_b_", "edge": "south", "layers": ["M5"],
         "span": [round(middle + 22.0, 3), round(core[2] - schema_w - 6.0, 3)]},
        {"group": "records", "ports": r"^rec_", "edge": "north", "layers": ["M5"],
         "span": [round(lx + 12.0, 3), round(core[2] - 12.0, 3)]},
        {"group": "capture_in", "ports": r"^cap_in", "edge": "west", "layers": ["M4", "M6"],
         "span": [round(north_top - cap_span, 3), round(north_top, 3)]},
        {"group": "capture_out", "ports": r"^cap_out", "edge": "east", "layers": ["M4", "M6"],
         "span": [round(north_top - cap_span, 3), round(north_top, 3)]},
    ]

    # capture stages at the ends of the north band, control registers between them
    north = [lx, round(ly + band["north"]["y0"], 4), core[2], core[3]]
    stage_width = args.capture_strip
    regions = {
        "capture_stage1": [north[0], north[1], round(north[0] + stage_width, 4), north[3]],
        "capture_stage2": [round(north[2] - stage_width, 4), north[1], north[2], north[3]],
        "control": [round(north[0] + stage_width, 4), north[1], round(north[2] - stage_width, 4), north[3]],
    }

    result = {
        "outline": source,
        "utilization_target": args.utilization,
        "cell_area_um2": round(standard, 1),
        "scan_area_um2": round(scan_extra, 1),
        "macro_area_um2": round(macros, 1),
        "flops": flops,
        "die": die,
        "core": core,
        "bands": [{"name": b["name"], "y0": round(ly + b["y0"], 4), "y1": round(ly + b["y1"], 4)} for b in bands],
        "state_slots": state_slots,
        "schema_slots": schema_slots,
        "channels": channels,
        "backs": backs,
        "sram_keepout": keepout,
        "regions": regions,
        "pins": pins,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n"
    )
    (out / "floorplan.tcl").write_text(tcl_geometry(result))

    print(f"outline {source}: core {width:.3f} x {height:.3f} um, ratio {width / height:.3f}")
    print(f"cells {standard:.0f} um2, scan swap {scan_extra:.0f} um2 ({flops} flops), macros {macros:.0f} um2")
    print(f"utilization at the floorplan {100 * total / (width * height):.1f} %")
    print(f"{'band':8} {'y0':>8} {'y1':>8} {'height':>7}")
    for entry in result["bands"]:
        print(f"{entry['name']:8} {entry['y0']:8.2f} {entry['y1']:8.2f} {entry['y1'] - entry['y0']:7.2f}")
    print(f"{'pins':12} {'edge':6} {'from':>8} {'to':>8}")
    for group in pins:
        print(f"{group['group']:12} {group['edge']:6} {group['span'][0]:8.2f} {group['span'][1]:8.2f}")


def tcl_list(values):
    if isinstance(values, (list, tuple)):
        return "{" + " ".join(tcl_list(value) for value in values) + "}"
    if isinstance(values, float):
        return f"{values:g}"
    return str(values)


def tcl_geometry(result):
    lines = ["# written by flow/floorplan.py", "namespace eval floorplan {"]
    lines.append(f"  variable die {tcl_list(result['die'])}")
    lines.append(f"  variable core {tcl_list(result['core'])}")
    bands = " ".join(f"{b['name']} {{{b['y0']:g} {b['y1']:g}}}" for b in result["bands"])
    lines.append(f"  variable bands {{{bands}}}")
    slots = " ".join(
        f"{{{s['bank']} {s['side']} {s['x']:g} {s['y']:g} {s['orient']}}}" for s in result["state_slots"]
    )
    lines.append(f"  variable state_slots {{{slots}}}")
    slots = " ".join(f"{{{s['feed']} {s['x']:g} {s['y']:g} {s['orient']}}}" for s in result["schema_slots"])
    lines.append(f"  variable schema_slots {{{slots}}}")
    lines.append(f"  variable channels {tcl_list(result['channels'])}")
    lines.append(f"  variable backs {tcl_list(result['backs'])}")
    lines.append(f"  variable sram_keepout {tcl_list(result['sram_keepout'])}")
    regions = " ".join(f"{name} {tcl_list(box)}" for name, box in result["regions"].items())
    lines.append(f"  variable regions {{{regions}}}")
    groups = []
    for group in result["pins"]:
        groups.append(
            f"{{{group['group']} {{{group['ports']}}} {group['edge']} {tcl_list(group['layers'])} "
            f"{tcl_list(group['span'])}}}"
        )
    lines.append("  variable pins {\n    " + "\n    ".join(groups) + "\n  }")
    lines.append("}")
    return "\n".join(lines) + "\n"


def read_def(path):
    """Components, pins and rows of a DEF, enough for the band report."""
    design = {"components": [], "pins": [], "rows": [], "units": 1000, "die": None}
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = [int(v) / design["units"] for v in die.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": int(x) / design["units"], "y": int(y) / design["units"],
                                         "orient": orient})
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if name and place:
            design["pins"].append({"name": name.group(1), "x": int(place.group(1)) / design["units"],
                                   "y": int(place.group(2)) / design["units"],
                                   "layer": layer.group(1) if layer else None})
    return design


def report(args):
    geometry = json.loads(Path(args.geometry).read_text())
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    core = geometry["core"]
    width = core[2] - core[0]
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

    area = defaultdict(float)
    macro_area = defaultdict(float)
    count = defaultdict(int)
    for component in design["components"]:
        size = sizes.get(component["master"])
        if size is None:
            sys.exit(f"band report: no LEF size for {component['master']}")
        if physical.match(component["master"]):
            continue
        centre_y = component["y"] + (size[0] if "90" in component["orient"] else size[1]) / 2
        for entry in geometry["bands"]:
            if entry["y0"] <= centre_y < entry["y1"] or (entry is geometry["bands"][-1] and centre_y >= entry["y1"]):
                if component["master"].startswith("fakeram"):
                    macro_area[entry["name"]] += size[0] * size[1]
                else:
                    area[entry["name"]] += size[0] * size[1]
                    count[entry["name"]] += 1
                break

    print(f"{'band':8} {'height':>7} {'cells':>7} {'cell um2':>9} {'macro um2':>10} {'density':>8}")
    worst = 0.0
    for entry in geometry["bands"]:
        name = entry["name"]
        height = entry["y1"] - entry["y0"]
        free = width * height - macro_area[name]
        density = area[name] / free if free > 1e-6 else 0.0
        if name != "sram":
            worst = max(worst, density)
        print(f"{name:8} {height:7.2f} {count[name]:7d} {area[name]:9.0f} {macro_area[name]:10.0f} "
              f"{100 * density:7.1f}%")

    die = design["die"] or geometry["die"]
    edges = defaultdict(list)
    for pin in design["pins"]:
        if abs(pin["y"] - die[1]) < 0.5:
            edges["south"].append(pin["x"])
        elif abs(pin["y"] - die[3]) < 0.5:
            edges["north"].append(pin["x"])
        elif abs(pin["x"] - die[0]) < 0.5:
            edges["west"].append(pin["y"])
        elif abs(pin["x"] - die[2]) < 0.5:
            edges["east"].append(pin["y"])
        else:
            edges["inside"].append(pin["x"])
    print(f"{'edge':8} {'pins':>5} {'from':>8} {'to':>8} {'span':>7}")
    for edge in ("south", "north", "west", "east", "inside"):
        if edges[edge]:
            low, high = min(edges[edge]), max(edges[edge])
            print(f"{edge:8} {len(edges[edge]):5d} {low:8.2f} {high:8.2f} {high - low:7.2f}")
    if args.max_density and worst > args.max_density:
        sys.exit(f"band report: a band is at {100 * worst:.1f}% against {100 * args.max_density:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    planner = commands.add_parser("plan")
    planner.add_argument("--netlist", required=True)
    planner.add_argument("--top", default="mdd")
    planner.add_argument("--lef", nargs="+", required=True)
    planner.add_argument("--utilization", type=float, default=0.5)
    planner.add_argument("--aspect", type=float, default=1.4)
    planner.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    planner.add_argument("--band-weights", type=float, nargs=4, default=[46, 26, 0, 24],
                         metavar=("SOUTH", "STREET", "SRAM", "NORTH"),
                         help="shares of the height above the band table's floor")
    planner.add_argument("--capture-strip", type=float, default=16.0)
    planner.add_argument("--out", required=True)

    reporter = commands.add_parser("report")
    reporter.add_argument("--geometry", required=True)
    reporter.add_argument("--lef", nargs="+", required=True)
    reporter.add_argument("--def", dest="def_file", required=True)
    reporter.add_argument("--max-density", type=float)

    args = parser.parse_args()
    plan(args) if args.command == "plan" else report(args)


if __name__ == "__main__":
    main()
