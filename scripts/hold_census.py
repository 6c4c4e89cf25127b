#!/usr/bin/env python3
"""Tables of hold cells, repair buffers and scan neighbours from the files of flow/hold_census.tcl."""
import argparse
import collections
import os
import re
import statistics
import sys

STAGE_NAMES = {
    "3_place": "placement",
    "4_1_cts": "after the clock tree",
    "4_cts": "shift pass before routing",
    "5_1_grt": "after global routing",
    "6_final": "detailed routing",
    "7_1_eco": "ECO, functional",
    "7_2_eco": "ECO, shift",
    "7_eco": "ECO, functional again",
}
STAGE_MODES = {"4_1_cts": "func", "4_cts": "shift", "5_1_grt": "func", "7_1_eco": "func", "7_2_eco": "shift",
               "7_eco": "func"}
SESSIONS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("fast", "typical", "slow")]
CLASSES = [
    "input port",
    "output port",
    "SRAM pin",
    "scan shift into SI",
    "entry-queue shift",
    "record-queue shift",
    "recovery-queue shift",
    "other register to register",
]


def plain(name):
    return name.replace("\\", "")


def read_rows(path, width):
    if not os.path.exists(path):
        sys.exit(f"hold_census: missing {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                sys.exit(f"hold_census: {path}:{number} has {len(fields)} fields, not {width}")
            rows.append(fields)
    return rows


def classify(endpoint, startpoint, masters):
    if "/" not in startpoint:
        return "input port"
    if "/" not in endpoint:
        return "output port"
    inst, pin = endpoint.rsplit("/", 1)
    master = masters.get(inst, "")
    if master.startswith("fakeram"):
        return "SRAM pin"
    if pin == "SI" or master.startswith("DLL"):
        return "scan shift into SI"
    if re.match(r"u_queue_[ab]\.store_q\[", inst):
        return "entry-queue shift"
    if inst.startswith("u_rec_out.queue_q["):
        return "record-queue shift"
    if inst.startswith("u_ctrl_regs.u_recovery_queue.entry_q["):
        return "recovery-queue shift"
    return "other register to register"


NUMBERS = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(.*)$")


def read_reports(path):
    """Clock arrivals, reconvergence credit, requirement and hold cells of each endpoint's report."""
    if not os.path.exists(path):
        sys.exit(f"hold_census: missing {path}")
    found = {}
    endpoint = None
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("census endpoint "):
                endpoint = plain(line.split(" ", 2)[2].strip())
                entry = {"clocks": [], "crpr": 0.0, "library": None, "uncertainty": 0.0, "hold": 0.0,
                         "cells": 0, "external": None, "arrival": None, "slack": None}
                found[endpoint] = entry
                continue
            match = NUMBERS.match(line)
            if entry is None or not match:
                continue
            numbers = [float(n) for n in match.group(1).split()]
            text = match.group(2).strip()
            time = numbers[-1]
            delay = numbers[-2] if len(numbers) > 1 else numbers[-1]
            if re.search(r"/(CLK|clk) \(", text):
                entry["clocks"].append(time)
            elif text.startswith("clock reconvergence pessimism"):
                entry["crpr"] = delay
            elif text.startswith(("library hold time", "output external delay")):
                entry["library"] = delay
            elif text.startswith("clock uncertainty"):
                entry["uncertainty"] = delay
            elif text.startswith("input external delay"):
                entry["external"] = time
            elif text.startswith("data arrival time") and entry["arrival"] is None:
                entry["arrival"] = time
            elif re.search(r"hold\d+/Y ", text):
                entry["hold"] += delay
                entry["cells"] += 1
            elif text.startswith("slack"):
                entry["slack"] = time
    for endpoint, entry in found.items():
        if entry["slack"] is None or entry["arrival"] is None or entry["library"] is None:
            sys.exit(f"hold_census: the report of {endpoint} in {path} could not be read")
    return found


def spread(values):
    if not values:
        return "-"
    values = sorted(values)
    low = values[len(values) // 10]
    high = values[(len(values) * 9) // 10]
    return f"{statistics.median(values):.1f} ({low:.1f} to {high:.1f})"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()
    final = args.stages[-1]

    # the stage that first holds each instance
    first_stage = {}
    masters = {}
    for stage in args.stages:
        for name, master, _x, _y in read_rows(os.path.join(args.dir, f"{stage}.insts"), 4):
            name = plain(name)
            first_stage.setdefault(name, stage)
            if stage == final:
                masters[name] = master
    final_names = set(masters)

    holds = {name for name in final_names if name.startswith("hold")}
    if not holds:
        sys.exit("hold_census: the final stage holds no hold cell")

    # timing of each session: delay and slack through each hold cell, worst hold path of each endpoint
    through = {}
    paths = {}
    for session in SESSIONS:
        base = os.path.join(args.dir, session)
        for name, _master, arrival_in, arrival_out, slack in read_rows(base + ".hold", 5):
            if "INF" in (arrival_in, arrival_out, slack):
                continue
            through.setdefault(plain(name), {})[session] = (float(arrival_out) - float(arrival_in), float(slack))
        for row in read_rows(base + ".paths", 9):
            endpoint, startpoint = plain(row[0]), plain(row[1])
            slack, launch, data, capture = float(row[2]), float(row[3]), float(row[4]), row[5]
            record = {
                "session": session, "start": startpoint, "slack": slack, "launch": launch, "data": data,
                "capture": None if capture == "none" else float(capture), "count": int(row[6]),
                "delay": float(row[7]), "cells": [plain(cell) for cell in row[8].split(",") if cell],
            }
            if endpoint not in paths or slack < paths[endpoint]["slack"]:
                paths[endpoint] = record

    # each hold cell takes the class of the worst listed path through it, else of its loads
    buffers = {}
    for row in read_rows(os.path.join(args.dir, "func_fast.buffers"), 6):
        buffers[plain(row[0])] = {"master": row[1], "source": plain(row[3]), "fanout": int(row[4]),
                                  "loads": [plain(load) for load in row[5].split(",") if load]}
    cell_class = {}
    cell_slack = {}
    for endpoint, record in paths.items():
        kind = classify(endpoint, record["start"], masters)
        for cell in record["cells"]:
            if cell not in cell_slack or record["slack"] < cell_slack[cell]:
                cell_slack[cell] = record["slack"]
                cell_class[cell] = kind

    def load_class(cell, depth=0):
        entry = buffers.get(cell)
        if entry is None or depth > 30:
            return "other register to register"
        for load in entry["loads"]:
            inst = load.rsplit("/", 1)[0] if "/" in load else load
            if inst in buffers:
                return load_class(inst, depth + 1)
            source = entry["source"]
            start = source if source.startswith("port:") else "reg/Q"
            return classify(load.replace("port:", ""), start.replace("port:", ""), masters)
        return "other register to register"

    unlisted = 0
    for cell in holds:
        if cell not in cell_class:
            cell_class[cell] = load_class(cell)
            unlisted += 1

    out = []
    stages_seen = [stage for stage in args.stages if any(first_stage[c] == stage for c in holds)]
    out.append(f"Hold cells in the final layout: {len(holds)}; {unlisted} lie on no hold path within the listed "
               f"slack and take the class of their loads.\n")

    # by stage and class
    counts = collections.Counter((first_stage[c], cell_class[c]) for c in holds)
    header = ["class"] + [f"{STAGE_NAMES[s]} ({STAGE_MODES.get(s, '-')})" for s in stages_seen] + ["all"]
    rows = []
    for kind in CLASSES:
        row = [kind] + [f"{counts[(s, kind)]:,}" for s in stages_seen]
        row.append(f"{sum(counts[(s, kind)] for s in stages_seen):,}")
        rows.append(row)
    rows.append(["all"] + [f"{sum(counts[(s, k)] for k in CLASSES):,}" for s in stages_seen] + [f"{len(holds):,}"])
    out.append("Hold cells by the stage that inserted them (with the mode of its session) and by endpoint class\n")
    out.append(table(header, rows))

    # masters
    master_counts = collections.Counter(masters[c] for c in holds)
    out.append("Hold cells by cell: " + ", ".join(f"{m} {n:,}" for m, n in master_counts.most_common()) + "\n")

    # what leaves each class short, from the fast corner's reports, at the mode where each endpoint is worst
    reports = {}
    for session in ("func_fast", "shift_fast"):
        for endpoint, entry in read_reports(os.path.join(args.dir, session + ".reports")).items():
            if endpoint not in reports or entry["slack"] < reports[endpoint]["slack"]:
                reports[endpoint] = entry
    leaf_shared = {}
    for inst, source, clock, source_clock, _gate, _x, _y in read_rows(os.path.join(args.dir, "func_fast.scan"), 7):
        leaf_shared[plain(inst) + "/SI"] = clock == source_clock
    groups = collections.OrderedDict((kind, []) for kind in CLASSES)
    groups["scan shift, neighbours on one clock net"] = []
    groups["scan shift, neighbours on two clock nets"] = []
    for endpoint, entry in reports.items():
        if entry["cells"] == 0 or endpoint not in paths:
            continue
        kind = classify(endpoint, paths[endpoint]["start"], masters)
        groups[kind].append(entry)
        if kind == "scan shift into SI" and endpoint in leaf_shared:
            groups["scan shift, neighbours on %s" % ("one clock net" if leaf_shared[endpoint]
                                                     else "two clock nets")].append(entry)
    rows = []
    for kind, chosen in groups.items():
        if not chosen:
            rows.append([kind, "0", "-", "-", "-", "-", "-"])
            continue
        launch = [e["clocks"][0] if e["external"] is None else e["external"] for e in chosen]
        capture = [e["clocks"][-1] + e["crpr"] if e["clocks"] else 0.0 for e in chosen]
        skew = [c - l for c, l in zip(capture, launch)]
        data = [e["arrival"] - l - e["hold"] for e, l in zip(chosen, launch)]
        need = [e["uncertainty"] + e["library"] for e in chosen]
        bare = [e["slack"] - e["hold"] for e in chosen]
        each = [e["hold"] / e["cells"] for e in chosen]
        rows.append([kind, f"{len(chosen):,}", spread(skew), spread(data), spread(need), spread(bare), spread(each)])
    out.append("Endpoints whose worst hold path at the fast corner holds hold cells, in the mode where each is worst: "
               "median (10th to 90th percentile), ps. The skew counts the capture clock late and the launch clock "
               "early less the reconvergence credit, as the timer does\n")
    out.append(table(["class", "endpoints", "clock skew, capture less launch", "launch to the pin without hold cells",
                      "uncertainty and library hold", "slack without hold cells", "delay a hold cell"], rows))

    # hold cells after the clock tree that the routed paths would not need
    early = [c for c in holds if first_stage[c] == "4_1_cts"]
    spare = 0
    untimed = 0
    for cell in early:
        sessions = through.get(cell, {})
        if len(sessions) < len(SESSIONS):
            untimed += 1
            continue
        if all(slack - delay >= args.margin for delay, slack in sessions.values()):
            spare += 1
    out.append(f"Of the {len(early):,} hold cells inserted after the clock tree, {spare:,} lie on paths that would "
               f"keep the {args.margin:g} ps margin without them in every mode and corner of the routed layout "
               f"(slack through the cell less its own delay); {untimed:,} are untimed in some session.\n")

    # chains of hold cells
    chain_length = collections.Counter()
    for cell in holds:
        source = buffers.get(cell, {}).get("source", "")
        if source.split("/")[0] in holds:
            continue
        length = 1
        current = cell
        while True:
            nexts = [l.rsplit("/", 1)[0] for l in buffers.get(current, {}).get("loads", [])
                     if l.rsplit("/", 1)[0] in holds]
            if len(nexts) != 1 or buffers[current]["fanout"] != 1:
                break
            current = nexts[0]
            length += 1
        chain_length[length] += 1
    out.append("Runs of hold cells in series (cells that drive only the next hold cell): "
               + ", ".join(f"{n:,} of {k}" for k, n in sorted(chain_length.items())) + "\n")

    # scan neighbours
    scan = read_rows(os.path.join(args.dir, "func_fast.scan"), 7)
    same = differ = gated = ports = 0
    for _inst, source, clock, source_clock, gate, _x, _y in scan:
        if source.startswith("port:") or source == "none":
            ports += 1
        elif clock == source_clock:
            same += 1
        else:
            differ += 1
            if gate == "1" or not source_clock.startswith("clknet"):
                gated += 1
    out.append(f"Scan neighbours: {len(scan):,} SI pins; {same:,} share the clock net of the flop before them, "
               f"{differ:,} do not ({gated:,} of these with a clock gate on one side), {ports:,} follow a port.\n")

    # other repair buffers, named by the repair that made them
    reasons = {
        ("rebuffer", "3_place"): "timing-driven placement's own repair (slew, capacitance, fanout, long wires)",
        ("load_slew", "3_place"): "repair after placement (slew, capacitance)",
        ("rebuffer", "4_1_cts"): "setup repair after the clock tree",
        ("load_slew", "5_1_grt"): "slew repair after global routing",
        ("load_slew", "7_1_eco"): "slew repair in the ECO stage",
        ("max_cap", "4_1_cts"): "capacitance repair after the clock tree",
    }
    repair = collections.Counter()
    module = collections.defaultdict(collections.Counter)
    family = collections.defaultdict(collections.Counter)
    for name, entry in buffers.items():
        prefix = re.sub(r"[\d_]+$", "", name)
        if not re.match(r"(rebuffer|load_slew|split|wire|max_[a-z]+)$", prefix) or name not in final_names:
            continue
        key = (prefix, first_stage[name])
        repair[key] += 1
        family[key][re.sub(r"x[\dp]+f?_ASAP7.*$", "", entry["master"])] += 1
        source = entry["source"].replace("port:", "")
        module[key][source.split(".")[0] if "." in source else ("port" if "/" not in source else "top")] += 1
    rows = []
    for (prefix, stage), number in sorted(repair.items(), key=lambda item: -item[1]):
        cells = ", ".join(f"{m} {n:,}" for m, n in family[(prefix, stage)].most_common())
        top = ", ".join(f"{m} {n:,}" for m, n in module[(prefix, stage)].most_common(4))
        rows.append([prefix, reasons.get((prefix, stage), STAGE_NAMES.get(stage, stage)), f"{number:,}", cells, top])
    rows.append(["all", "", f"{sum(repair.values()):,}", "", ""])
    out.append("Repair buffers and inverters by the repair that made them, their cells and the module that drives "
               "the net that they buffer (top: a net of the top module, port: an input port)\n")
    out.append(table(["name", "repair", "cells", "by cell", "driving module"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
