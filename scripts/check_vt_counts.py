#!/usr/bin/env python3
"""Recount a DEF's instances and area by threshold voltage and by cell, and compare them with the tables that the
layout tool wrote from the routed database.

Exit status: 0 when every figure agrees, 1 when one differs, 2 when an input can't be read.
"""

import argparse
import fnmatch
import os
import sys
from collections import defaultdict

from check_cells import InputError, def_instances, default_lefs, lef_areas, read_names, voltage

VTS = ("LVT", "RVT", "SLVT", "other", "all")


def read_table(path, key):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not lines:
        raise InputError(f"{path} holds no table")
    header = lines[0].split("\t")
    if key not in header:
        raise InputError(f"{path}: no column {key} in {header}")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}: line not understood: '{line[:60]}'")
        rows[fields[header.index(key)]] = dict(zip(header, fields))
    return rows


def recount(leaves, areas, exempt, macros):
    cells = {}
    for cell, _ in leaves:
        if cell not in areas:
            raise InputError(f"no LEF size for {cell}")
        if cell not in cells:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
                kind = "macro"
            elif cell in exempt:
                kind = "physical"
            else:
                kind = "logic"
            cells[cell] = {"class": kind, "vt": voltage(cell) or "other", "instances": 0}
        cells[cell]["instances"] += 1
    for cell, entry in cells.items():
        entry["area"] = entry["instances"] * areas[cell]
    totals = defaultdict(lambda: {"count": 0, "area": 0.0})
    for entry in cells.values():
        for vt in (entry["vt"], "all"):
            totals[entry["class"], vt]["count"] += entry["instances"]
            totals[entry["class"], vt]["area"] += entry["area"]
    return cells, totals


def close(written, counted):
    return abs(float(written) - counted) <= 0.002 + 1e-6 * counted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--vt-counts", required=True, help="instances and area by threshold voltage")
    parser.add_argument("--cell-counts", required=True, help="instances and area by cell")
    parser.add_argument("--cells", default="build/cells", help="folder written by the cell list")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_*"])
    parser.add_argument("--lef", nargs="*", default=default_lefs())
    args = parser.parse_args()

    try:
        exempt = set(read_names(os.path.join(args.cells, "exempt.txt")))
        leaves = def_instances(args.def_file)
        cells, totals = recount(leaves, lef_areas(args.lef), exempt, args.macros)
        by_vt = read_table(args.vt_counts, "vt")
        by_cell = read_table(args.cell_counts, "cell")
    except InputError as error:
        print(f"vt counts FAIL: {error}")
        return 2

    problems = []
    logic = totals["logic", "all"]
    for vt in VTS:
        row = by_vt.get(vt)
        if row is None:
            problems.append(f"no row {vt} in {args.vt_counts}")
            continue
        expected = {
            "cells": totals["logic", vt]["count"],
            "area_um2": totals["logic", vt]["area"],
            "cells_pct": 100.0 * totals["logic", vt]["count"] / logic["count"],
            "area_pct": 100.0 * totals["logic", vt]["area"] / logic["area"],
            "physical": totals["physical", vt]["count"],
            "physical_area_um2": totals["physical", vt]["area"],
        }
        for column, value in expected.items():
            tolerance_ok = (abs(float(row[column]) - value) <= 0.05 if column.endswith("pct")
                            else close(row[column], value))
            if not tolerance_ok:
                problems.append(f"{vt} {column} is {row[column]} in {args.vt_counts}, {value:.3f} in the DEF")

    for cell in sorted(set(cells) | set(by_cell)):
        if cell not in by_cell:
            problems.append(f"{cell} ({cells[cell]['instances']} instances) is missing from {args.cell_counts}")
            continue
        if cell not in cells:
            problems.append(f"{cell} is in {args.cell_counts} but not in the DEF")
            continue
        row, entry = by_cell[cell], cells[cell]
        if row["class"] != entry["class"] or row["vt"] != entry["vt"]:
            problems.append(f"{cell} is {row['class']} {row['vt']} in {args.cell_counts}, "
                            f"{entry['class']} {entry['vt']} by the cell list")
        if int(row["instances"]) != entry["instances"] or not close(row["area_um2"], entry["area"]):
            problems.append(f"{cell} has {row['instances']} instances in {args.cell_counts}, "
                            f"{entry['instances']} in the DEF")

    for problem in problems:
        print(f"vt counts: {problem}")
    summary = (f"{logic['count']} logic cells of {logic['area']:.3f} um2, SLVT {totals['logic', 'SLVT']['count']}, "
               f"{totals['physical', 'all']['count']} physical-only, {totals['macro', 'all']['count']} macros, "
               f"{len(cells)} cells")
    if problems:
        print(f"vt counts FAIL: {len(problems)} figures differ from {args.def_file} ({summary})")
        return 1
    print(f"vt counts PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
