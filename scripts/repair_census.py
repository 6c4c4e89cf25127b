#!/usr/bin/env python3
"""Repair buffers by the stage that put them in and the reason for each, from the files of flow/repair_census.tcl."""
import argparse
import collections
import os
import re
import sys

STAGE_NAMES = {
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "repair after placement",
    "4_1_cts": "repair after the clock tree",
    "5_1_grt": "repair after global routing",
    "7_1_eco": "ECO, functional",
    "7_2_eco": "ECO, shift",
    "7_eco": "ECO, functional again",
}
REASONS = ["slew", "capacitance", "fanout", "long wire", "setup", "placement's timing", "no limit without them"]
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_[a-z]+)[0-9_]*$")
LOG_COUNTS = re.compile(r"RSZ-00(38|40)\] Inserted (\d+) buffers")


def read_rows(path, width):
    if not os.path.exists(path):
        sys.exit(f"repair_census: missing {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                sys.exit(f"repair_census: {path}:{number} has {len(fields)} fields, not {width}")
            rows.append(fields)
    return rows


def repair_cells(path):
    return {name.replace("\\", "") for name, master, _x, _y in read_rows(path, 4)
            if REPAIR.match(name.replace("\\", "")) and re.match(r"(BUF|HB|INV)", master)}


def reason(stage, kinds, name):
    """The limit that the net breaks without its tree, else what the repair itself aims at."""
    if name.startswith("rebuffer") and stage != "3_3_place_gp":
        return "setup"
    for kind, label in (("slew", "slew"), ("capacitance", "capacitance"), ("fanout", "fanout")):
        if kind in kinds:
            return label
    return "placement's timing" if stage == "3_3_place_gp" else "no limit without them"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="census stages in flow order, the final last")
    parser.add_argument("--repairs", nargs="+", required=True, help="stages whose repairs are read")
    parser.add_argument("--margin", type=float, required=True, help="setup margin of the repairs, ps")
    args = parser.parse_args()
    final = args.stages[-1]

    first = {}
    for stage in args.stages:
        for name in repair_cells(os.path.join(args.dir, f"{stage}.insts")):
            first.setdefault(name, stage)
    survivors = repair_cells(os.path.join(args.dir, f"{final}.insts"))

    # reason of each cell from its own stage's trees; need on the final layout from the trees taken out there
    cell_reason = {}
    need = collections.Counter()
    for stage in args.repairs:
        for _root, cells, _loads, _length, _before, _after, kinds in read_rows(
                os.path.join(args.dir, f"repairs_{stage}.trees"), 7):
            for cell in cells.split(","):
                cell_reason[cell.replace("\\", "")] = reason(stage, kinds.split(","), cell)
        path = os.path.join(args.dir, f"repairs_{stage}_{final}.trees")
        for _root, cells, _loads, _length, before, after, kinds in read_rows(path, 7):
            names = [c.replace("\\", "") for c in cells.split(",")]
            key = (stage, cell_reason.get(names[0], "unread"))
            if kinds != "none":
                need[key + ("limit",)] += len(names)
            elif after != "INF" and float(after) < args.margin and (before == "INF" or float(after) < float(before)):
                need[key + ("setup",)] += len(names)
            else:
                need[key + ("neither",)] += len(names)

    inserted = collections.Counter()
    kept = collections.Counter()
    for name, stage in first.items():
        if stage not in args.repairs:
            continue
        key = (stage, cell_reason.get(name, "unread"))
        inserted[key] += 1
        if name in survivors:
            kept[key] += 1

    logged = {}
    for stage in args.repairs:
        path = os.path.join(args.logs, f"{stage}.log")
        if os.path.exists(path):
            with open(path) as handle:
                logged[stage] = sum(int(m.group(2)) for m in LOG_COUNTS.finditer(handle.read()))

    out = [f"Repair buffers and inverters on {final}: {len(survivors):,}, of which {sum(kept.values()):,} come from "
           f"the stages read here.\n"]
    rows = []
    for stage in args.repairs:
        for label in REASONS + ["unread"]:
            key = (stage, label)
            if not inserted[key] and not kept[key]:
                continue
            rows.append([STAGE_NAMES.get(stage, stage), label, f"{inserted[key]:,}", f"{kept[key]:,}",
                         f"{need[key + ('limit',)]:,}", f"{need[key + ('setup',)]:,}",
                         f"{need[key + ('neither',)]:,}"])
        rows.append([STAGE_NAMES.get(stage, stage), "all (log)", f"{logged[stage]:,}" if logged.get(stage) else "-",
                     f"{sum(kept[(stage, r)] for r in REASONS + ['unread']):,}", "", "", ""])
    rows.append(["all", "", f"{sum(inserted.values()):,}", f"{sum(kept.values()):,}",
                 f"{sum(v for k, v in need.items() if k[2] == 'limit'):,}",
                 f"{sum(v for k, v in need.items() if k[2] == 'setup'):,}",
                 f"{sum(v for k, v in need.items() if k[2] == 'neither'):,}"])
    out.append("Repair cells by the stage that put them in and the reason, read on that stage's own database with its "
               "trees taken out: the limit that the buffered net then breaks at the slow corner, else setup for the "
               "timing repairs and the placer's own timing for its repairs. A slew repair can also buffer a net "
               "that breaks no limit once its driver is resized or the net before it is buffered, or that meets "
               f"its limit too narrowly for routing. On {final}, "
               "with each stage's survivors taken out together, a tree is needed for a limit if its net then breaks "
               f"one, for setup if its loads fall under {args.margin:g} ps and lose slack, else for neither "
               "(wires estimated from the placement)\n")
    out.append(table(["stage", "reason", "inserted", f"on {final}", "needed, limit", "needed, setup",
                      "needed for neither"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
