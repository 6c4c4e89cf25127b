#!/usr/bin/env python3
"""Markers of the kit's DRC deck on the band of the merged trial top against those of the block alone and of the top's
routes alone in the same band: a marker that neither has comes from top metal meeting block metal."""

import argparse
import os
import sys
from collections import Counter

import klayout.db  # noqa: F401 (binds the geometry types that the report's values return)
import klayout.rdb as rdb

GEOMETRY = ("is_box", "is_polygon", "is_edge", "is_edge_pair", "is_path")


class ReportError(Exception):
    pass


def marker_key(item):
    """The item's geometry as text, an edge pair's edges in sorted order so that their order does not count."""
    parts = []
    for value in item.each_value():
        if value.is_edge_pair():
            pair = value.edge_pair()
            parts.append("edge pair " + " ".join(sorted((str(pair.first), str(pair.second)))))
        elif any(getattr(value, kind)() for kind in GEOMETRY):
            parts.append(str(value))
        elif value.is_string() or value.is_text() or value.is_float():
            continue
        else:
            raise ReportError(f"a marker value that is not read: {value}")
    if not parts:
        raise ReportError("a marker without geometry")
    return " / ".join(sorted(parts))


def categories(database):
    pending = list(database.each_category())
    while pending:
        category = pending.pop(0)
        yield category
        pending.extend(category.each_sub_category())


def read_report(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise ReportError(f"{path}: {error}")
    if database.top_cell_name != top:
        raise ReportError(f"{path}: top cell {database.top_cell_name!r}, not {top}")
    markers = {}
    for category in categories(database):
        name = category.path()
        found = markers.setdefault(name, Counter())
        for item in database.each_item_per_category(category.rdb_id()):
            found[marker_key(item)] += 1
    if not markers:
        raise ReportError(f"{path}: no rule categories")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--merged", required=True, help="the deck's report on the merged band")
    parser.add_argument("--alone", required=True, help="the deck's report on the block alone")
    parser.add_argument("--routes", required=True, help="the deck's report on the top's routes alone")
    parser.add_argument("--top", default="trial_top_band",
                        help="top cell of the merged band; the others end in _alone and _routes")
    parser.add_argument("--listed", type=int, default=10, help="new markers listed per rule")
    args = parser.parse_args()

    try:
        merged = read_report(args.merged, args.top)
        alone = read_report(args.alone, args.top + "_alone")
        routes = read_report(args.routes, args.top + "_routes")
    except (ReportError, RuntimeError) as error:
        print(f"trial top drc FAIL: {error}")
        return 1
    if set(merged) != set(alone) or set(merged) != set(routes):
        print(f"trial top drc FAIL: the reports check different rules: "
              f"{sorted((set(merged) ^ set(alone)) | (set(merged) ^ set(routes)))[:10]}")
        return 1

    print(f"trial top drc: {'rule':<24} {'merged':>7} {'block':>7} {'routes':>7} {'new':>5}")
    new_total = 0
    failed_rules = []
    listing = []
    for rule in sorted(merged):
        new = merged[rule] - alone[rule] - routes[rule]
        new_count = sum(new.values())
        new_total += new_count
        print(f"trial top drc: {rule:<24} {sum(merged[rule].values()):>7} {sum(alone[rule].values()):>7} "
              f"{sum(routes[rule].values()):>7} {new_count:>5}")
        if new_count:
            failed_rules.append(rule)
            listing += [f"trial top drc: new {rule} at {key}" for key in sorted(new)[:args.listed]]
    for line in listing:
        print(line)
    totals = [sum(sum(found.values()) for found in report.values()) for report in (merged, alone, routes)]
    print(f"trial top drc: {len(merged)} rules, {totals[0]} markers merged, {totals[1]} with the block alone, "
          f"{totals[2]} with the top's routes alone, {new_total} in neither")
    if new_total:
        print(f"trial top drc FAIL: {new_total} markers where top metal meets block metal, "
              f"on {', '.join(failed_rules)}")
        return 1
    print("trial top drc PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
