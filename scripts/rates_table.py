#!/usr/bin/env python3
"""Tabulate the bench's rates runs: for each layout class the highest offered rate at which no seed dropped a
packet or lost an entry on either feed, the seeds that dropped at the next higher rate and the largest latency of
the runs without a drop, then every rate with its seeds. With --expect, a class whose highest rate without a drop is not
the one given (an n, 0 for line rate, or none for a class that drops at every rate) fails. With --idle, tabulate the classes sent after idle time by
seed: the largest latency of the runs without a drop and the message of the packet that had it, then every run."""

import argparse
import os
import re
import sys

RESULT = re.compile(
    r"^RATES layout=(?P<layout>\S+) seed=(?P<seed>\d+) idle_every=(?P<every>\d+) packets=(?P<packets>\d+)"
    r" offered_gbps=(?P<offered_a>\d+\.\d+),(?P<offered_b>\d+\.\d+) dropped=(?P<dropped_a>\d+),(?P<dropped_b>\d+)"
    r" lost_entries=(?P<lost_a>\d+),(?P<lost_b>\d+) records=(?P<records>\d+) latency=(?P<latency>\d+)$")
IDLE_RESULT = re.compile(
    r"^IDLE layout=(?P<layout>\S+) seed=(?P<seed>\d+) packets=(?P<packets>\d+) dropped=(?P<dropped>\d+)"
    r" lost=(?P<lost>\d+) records=(?P<records>\d+) latency=(?P<latency>\d+) first=(?P<first>\d+)"
    r" second=(?P<second>\d+) third=(?P<third>\d+)$")
EXIT = re.compile(r"^bench-rates: exit (\d+)$")
MESSAGES = ("first", "second", "third")


def read_run(path, prefix="RATES", pattern=RESULT, keys=("every", "seed")):
    """The run's result, or the reason it cannot be used."""
    if not os.path.isfile(path):
        return None, "no log"
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    exits = [EXIT.match(line) for line in lines if line.startswith("bench-rates: exit")]
    if not exits or exits[-1] is None:
        return None, "no exit status"
    status = int(exits[-1].group(1))
    if status == 124:
        return None, "timed out"
    if status != 0:
        return None, f"exit {status}"
    if any(line.startswith("BENCH FAIL") for line in lines) or not any(line == "BENCH PASS" for line in lines):
        return None, "BENCH FAIL"
    results = [line for line in lines if line.startswith(prefix + " ")]
    if len(results) != 1:
        return None, f"{len(results)} result lines"
    match = pattern.match(results[0])
    if match is None:
        return None, f"unparsed line: {results[0]}"
    run = {name: (value if name == "layout" else float(value) if "." in value else int(value))
           for name, value in match.groupdict().items()}
    expected = ".".join([run["layout"]] + [str(run[key]) for key in keys]) + ".log"
    if os.path.basename(path) != expected:
        return None, "the result is of " + " ".join([run["layout"]] + [f"{key} {run[key]}" for key in keys])
    return run, None


def rate(run):
    return min(run["offered_a"], run["offered_b"])


def clean(run):
    return run["dropped_a"] == run["lost_a"] == run["dropped_b"] == run["lost_b"] == 0


def most(runs, field):
    return f"{max(run[field + '_a'] for run in runs)}/{max(run[field + '_b'] for run in runs)}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write(path, lines):
    text = "\n".join(lines) + "\n"
    with open(path + ".partial", "w") as handle:
        handle.write(text)
    os.replace(path + ".partial", path)


def idle_tables(args):
    runs = {}
    failed = False
    for path in args.logs:
        run, reason = read_run(path, "IDLE", IDLE_RESULT, ("seed",))
        if reason:
            print(f"rates-table: FAIL {path}: {reason}")
            failed = True
        else:
            runs[(run["layout"], run["seed"])] = run
    layouts = args.layouts.split()
    seeds = [int(seed) for seed in args.seeds.split()]
    for layout in layouts:
        for seed in seeds:
            if (layout, seed) not in runs and not failed:
                print(f"rates-table: FAIL no run of {layout} seed {seed}")
                failed = True
    if failed:
        return 1

    summary = []
    every_run = []
    for layout in layouts:
        scan = [runs[(layout, seed)] for seed in seeds]
        held = [run for run in scan if run["dropped"] == run["lost"] == 0]
        dropping = [str(run["seed"]) for run in scan if run not in held]
        note = "drops at seed " + ", ".join(dropping) if dropping else ""
        if not held:
            summary.append([layout, "", "", "", "", "drops at every seed"])
        else:
            largest = max(run["latency"] for run in held)
            smallest = min(run["latency"] for run in held)
            where = sorted({message for run in held for message in MESSAGES if run[message] == largest})
            at = [str(run["seed"]) for run in held if run["latency"] == largest]
            summary.append([layout, largest, ", ".join(where) or "none", ", ".join(at), f"{smallest} to {largest}",
                            note])
        for run in scan:
            every_run.append([layout, run["seed"], run["dropped"], run["lost"], run["records"], run["latency"],
                              run["first"], run["second"], run["third"]])

    packets = {run["packets"] for run in runs.values()}
    lines = [f"Each run sends {'/'.join(str(count) for count in sorted(packets))} packets of three messages on feed "
             "A, each after 150 idle cycles. The latency is the largest of the runs without a drop.", ""]
    lines += simple_table(["layout", "latency", "message", "seeds", "range", "note"], summary)
    lines += [""]
    lines += simple_table(["layout", "seed", "DROPPED", "lost", "records", "latency", "first", "second", "third"],
                          every_run)
    write(args.out, lines)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", required=True)
    parser.add_argument("--every")
    parser.add_argument("--idle", action="store_true")
    parser.add_argument("--seeds")
    parser.add_argument("--expect", help="LAYOUT:N pairs, N the beats between idle cycles (0 for line rate) or none")
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.seeds is None:
        parser.error("--seeds is needed")
    if args.idle:
        return idle_tables(args)
    if args.every is None:
        parser.error("--every is needed without --idle")

    expected = {}
    layouts = args.layouts.split()
    if args.expect is not None:
        for pair in args.expect.split():
            layout, _, every = pair.partition(":")
            if layout in expected or not (every == "none" or every.isdigit()):
                print(f"rates-table: FAIL unparsed or repeated expectation {pair}")
                return 1
            expected[layout] = None if every == "none" else int(every)
        unknown = sorted(set(expected) - set(layouts))
        missing = [layout for layout in layouts if layout not in expected]
        if unknown or missing:
            print("rates-table: FAIL " + "; ".join(
                ([f"expectations for classes not run: {', '.join(unknown)}"] if unknown else [])
                + ([f"no expectation for {', '.join(missing)}"] if missing else [])))
            return 1

    runs = {}
    failed = False
    for path in args.logs:
        run, reason = read_run(path)
        if reason:
            print(f"rates-table: FAIL {path}: {reason}")
            failed = True
        else:
            runs[(run["layout"], run["every"], run["seed"])] = run
    everies = [int(every) for every in args.every.split()]
    seeds = [int(seed) for seed in args.seeds.split()]
    for layout in layouts:
        for every in everies:
            for seed in seeds:
                if (layout, every, seed) not in runs and not failed:
                    print(f"rates-table: FAIL no run of {layout} every {every} seed {seed}")
                    failed = True
    if failed:
        return 1

    # a point holds only when every seed of it delivered every packet
    summary = []
    every_point = []
    misses = []
    for layout in layouts:
        points = []
        for every in everies:
            scan = [runs[(layout, every, seed)] for seed in seeds]
            points.append({"every": every, "runs": scan, "rate": min(rate(run) for run in scan),
                           "dropping": [run["seed"] for run in scan if not clean(run)]})
        points.sort(key=lambda point: point["rate"], reverse=True)
        held = next((i for i, point in enumerate(points) if not point["dropping"]), None)
        if layout in expected:
            found = None if held is None else points[held]["every"]
            name = {None: "no rate", 0: "line rate"}
            if found != expected[layout]:
                misses.append(f"{layout} holds {name.get(found, f'n = {found}')}, and the figure given is "
                              f"{name.get(expected[layout], f'n = {expected[layout]}')}")
            elif held is not None and any(later["dropping"] for later in points[held + 1:]):
                misses.append(f"{layout} holds {name.get(found, f'n = {found}')} and drops again at a lower rate")
        if held is None:
            lowest = points[-1]
            summary.append([layout, "none", "", f"{len(lowest['dropping'])} of {len(seeds)} at the lowest",
                            most(lowest["runs"], "dropped"), "", "drops at every rate"])
        else:
            point = points[held]
            if held > 0:
                above = points[held - 1]
                seeds_above = f"{len(above['dropping'])} of {len(seeds)} at {above['rate']:.2f}"
                packets_above = most(above["runs"], "dropped")
            else:
                seeds_above, packets_above = "none higher", ""
            again = [f"{later['every']} ({len(later['dropping'])} of {len(seeds)})" for later in points[held + 1:]
                     if later["dropping"]]
            note = "drops again at n = " + ", ".join(again) if again else ""
            latency = max(run["latency"] for later in points[held:] for run in later["runs"] if clean(run))
            summary.append([layout, point["every"] or "line rate", f"{point['rate']:.2f}", seeds_above, packets_above,
                            latency, note])
        for point in points:
            held_runs = [run for run in point["runs"] if clean(run)]
            every_point.append([layout, point["every"], f"{point['rate']:.2f}",
                                ", ".join(str(seed) for seed in point["dropping"]) or "none",
                                most(point["runs"], "dropped"), most(point["runs"], "lost"),
                                min(run["records"] for run in point["runs"]),
                                max(run["latency"] for run in held_runs) if held_runs else ""])

    packets = {run["packets"] for run in runs.values()}
    if len(seeds) > 2 and seeds == list(range(seeds[0], seeds[-1] + 1)):
        seed_text = f"seeds {seeds[0]} to {seeds[-1]}"
    else:
        seed_text = ("seed " if len(seeds) == 1 else "seeds ") + ", ".join(str(seed) for seed in seeds)
    lines = [f"Each run sends the same {'/'.join(str(count) for count in sorted(packets))} packets on both feeds, "
             f"and each rate runs at {seed_text}. A rate holds only when no seed dropped a packet (DROPPED) or lost "
             "an entry (ENTRIES short of the entries sent) on either feed. n is the number of beats between idle "
             "cycles (line rate for none). The drops above are the seeds that dropped at the next higher rate and "
             "the most packets that one of them dropped on each feed. The latency is the largest of the runs "
             "without a drop at or below the rate.", ""]
    lines += simple_table(["layout", "n", "Gb/s", "seeds dropping above", "DROPPED above, A/B", "latency", "note"],
                          summary)
    lines += [""]
    lines += simple_table(["layout", "n", "Gb/s", "seeds dropping", "DROPPED A/B, most", "entries lost A/B, most",
                           "records, fewest", "latency"], every_point)
    # a table that misses a figure is kept beside the output, so that make runs it again
    if misses:
        if os.path.exists(args.out):
            os.remove(args.out)
        write(args.out + ".failed", lines)
    else:
        write(args.out, lines)
    for miss in misses:
        print(f"rates-table: FAIL {miss}")
    return 1 if misses else 0

if __name__ == "__main__":
    sys.exit(main())
