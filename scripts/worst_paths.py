#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, read from its timing reports, and the worst through given cells."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
import time

MODES = ("func", "shift")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
COUNT = 5
SESSION_SCRIPT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                               "worst_paths.tcl"))
LIBRARY_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
PIN_TEXT = re.compile(r"^(\S+) \(([^()]*)\)$")
EDGE_TEXTS = ("input external delay", "output external delay")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")

# Each figure is printed rounded to 0.1 ps, so a line's time can miss the previous time plus its delay by three
# roundings.
TOLERANCE = 0.00016


class ReportError(Exception):
    pass


class Line:
    def __init__(self, number, fields, edge, text):
        self.number = number
        self.fanout, self.cap, self.slew, self.delay, self.time = fields
        self.edge = edge
        self.text = text
        match = PIN_TEXT.match(text) if edge and text not in EDGE_TEXTS else None
        self.pin = match.group(1) if match else None
        self.cell = match.group(2) if match else None

    @property
    def driver(self):
        return self.pin is not None and self.fanout is not None


class Path:
    def __init__(self, source, number):
        self.source = source
        self.number = number
        self.start = self.end = self.group = self.kind = None
        self.arrival_lines = []
        self.required_lines = []
        self.arrival = self.required = self.slack = None
        self.mode = None


def number_at(source, number, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{source}:{number}: '{text}' is not a number")


def column_ends(source, number, header):
    ends = []
    for name in COLUMNS:
        at = header.find(name)
        if at < 0:
            raise ReportError(f"{source}:{number}: the column header has no {name}")
        ends.append(at + len(name))
    text_start = header.find("Description")
    if text_start < 0 or ends != sorted(ends):
        raise ReportError(f"{source}:{number}: cannot read the column header")
    return ends, text_start


def parse_line(source, number, raw, ends, text_start):
    fields = []
    begin = 0
    for end in ends:
        cell = raw[begin:end].strip()
        fields.append(number_at(source, number, cell) if cell else None)
        begin = end
    gap = raw[ends[-1]:text_start]
    text = raw[text_start:].strip()
    if fields[4] is None or not text or len(raw) <= text_start or raw[text_start - 1] != " " \
            or gap.strip() not in ("", "^", "v"):
        raise ReportError(f"{source}:{number}: cannot parse '{raw.strip()}'")
    edge = gap.strip() or None
    line = Line(number, fields, edge, text)
    if edge and line.pin is None and text not in EDGE_TEXTS:
        raise ReportError(f"{source}:{number}: a pin line without 'name (cell)': '{raw.strip()}'")
    totals = ("data arrival time", "data required time")
    if fields[3] is None and text not in totals and not text.startswith("slack ("):
        raise ReportError(f"{source}:{number}: a line without its delay: '{raw.strip()}'")
    return line


def check_sums(source, lines, what):
    if not lines:
        raise ReportError(f"{source}: a path with no {what} lines")
    first = lines[0]
    if abs(first.time - first.delay) > TOLERANCE:
        raise ReportError(f"{source}:{first.number}: the {what} does not start from its own delay")
    for before, line in zip(lines, lines[1:]):
        if abs(before.time + line.delay - line.time) > TOLERANCE:
            raise ReportError(f"{source}:{line.number}: time {line.time:.4f} is not {before.time:.4f} plus "
                              f"{line.delay:.4f}, so a line is missing or damaged")


def read_path(source, lines, index, count):
    path = Path(source, count)
    header = {}
    while index < len(lines) and lines[index].strip():
        raw = lines[index]
        if raw.startswith(" ") and raw.strip().startswith("("):
            index += 1
            continue
        key, _, value = raw.partition(":")
        if key not in ("Startpoint", "Endpoint", "Path Group", "Path Type") or not value.strip():
            raise ReportError(f"{source}:{index + 1}: unexpected path header '{raw.strip()}'")
        header[key] = value.split()[0] if key in ("Startpoint", "Endpoint") else value.strip()
        index += 1
    missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type") if key not in header]
    if missing:
        raise ReportError(f"{source}:{index + 1}: path {count} lacks {', '.join(missing)}")
    path.start, path.end = header["Startpoint"], header["Endpoint"]
    path.group, path.kind = header["Path Group"], header["Path Type"]

    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or not lines[index].startswith("Fanout"):
        raise ReportError(f"{source}:{index + 1}: path {count} has no column header")
    ends, text_start = column_ends(source, index + 1, lines[index])
    index += 1
    if index >= len(lines) or not lines[index].startswith("---"):
        raise ReportError(f"{source}:{index + 1}: path {count} has no ruler under its header")
    index += 1

    section = path.arrival_lines
    summary = []
    while True:
        if index >= len(lines):
            raise ReportError(f"{source}: path {count} ({path.start} to {path.end}) ends before its slack line")
        raw = lines[index]
        index += 1
        if raw.startswith("Startpoint:"):
            raise ReportError(f"{source}:{index}: path {count} ({path.start} to {path.end}) ends before its "
                              "slack line")
        if not raw.strip() or raw.startswith("---"):
            continue
        line = parse_line(source, index, raw, ends, text_start)
        if line.text == "data arrival time" and section is path.arrival_lines:
            path.arrival = line.time
            section = path.required_lines
        elif line.text == "data required time" and section is path.required_lines:
            path.required = line.time
            section = summary
        elif line.text.startswith("slack ("):
            path.slack = line.time
            break
        elif section is summary:
            if line.text not in ("data required time", "data arrival time"):
                raise ReportError(f"{source}:{index}: unexpected line in the slack sum: '{raw.strip()}'")
            summary.append(line)
        else:
            section.append(line)

    if path.arrival is None or path.required is None or len(summary) != 2:
        raise ReportError(f"{source}: path {count} ({path.start} to {path.end}) lacks its arrival, required or "
                          "slack sum")
    check_sums(source, path.arrival_lines, "data arrival")
    check_sums(source, path.required_lines, "data required")
    for value, line in ((path.arrival, path.arrival_lines[-1]), (path.required, path.required_lines[-1])):
        if abs(value - line.time) > TOLERANCE:
            raise ReportError(f"{source}:{line.number}: the total {value:.4f} is not the last time {line.time:.4f}")
    margin = path.required - path.arrival if path.kind == "max" else path.arrival - path.required
    if abs(margin - path.slack) > TOLERANCE:
        raise ReportError(f"{source}: path {count} slack {path.slack:.4f} is not {margin:.4f}")
    return path, index


def read_borrowing(source, lines, index):
    while index < len(lines) and lines[index].strip():
        raw = lines[index].strip()
        if not raw.startswith("---") and not re.match(r"^\S.*\s-?\d+\.\d+$", raw):
            raise ReportError(f"{source}:{index + 1}: cannot parse '{raw}' in a time borrowing table")
        index += 1
    return index


def read_report(source, kind, allow_empty=False):
    if not os.path.isfile(source):
        raise ReportError(f"missing report {source}")
    with open(source) as handle:
        lines = handle.read().split("\n")
    paths = []
    index = 0
    none_found = False
    while index < len(lines):
        raw = lines[index]
        if raw.startswith("Startpoint:"):
            path, index = read_path(source, lines, index, len(paths) + 1)
            if path.kind != kind:
                raise ReportError(f"{source}: path {len(paths) + 1} is of type {path.kind}, not {kind}")
            paths.append(path)
        elif not raw.strip() or raw.startswith("[WARNING") or raw.startswith("Warning"):
            index += 1
        elif raw.strip() == "Time Borrowing Information" and paths:
            index = read_borrowing(source, lines, index + 1)
        elif raw.strip() == "No paths found.":
            none_found = True
            index += 1
        else:
            raise ReportError(f"{source}:{index + 1}: unexpected line outside a path: '{raw.strip()}'")
    if not paths and not (allow_empty and none_found):
        raise ReportError(f"{source} holds no path")
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def clock_edge(lines):
    first = lines[0]
    return first.time if first.text.startswith("clock ") and first.text.endswith("edge)") else None


def launch_point(path):
    """Index of the last line of the launching clock, or -1 where the path carries none."""
    lines = path.arrival_lines
    for index, line in enumerate(lines):
        if line.text == "input external delay":
            return index - 1
    for index, line in enumerate(lines):
        if line.pin and not line.driver and instance_of(line.pin) == path.start:
            return index
    for index, line in enumerate(lines):
        if line.pin == path.start:
            return index - 1
    raise ReportError(f"{path.source}: path {path.number} never reaches its startpoint {path.start}")


def clock_times(path):
    """Launch and capture clock arrivals, each with its edge, or None where a side has no clock."""
    launch_at = launch_point(path)
    launch_edge = clock_edge(path.arrival_lines)
    launch = path.arrival_lines[launch_at].time if launch_at >= 0 else 0.0
    capture_edge = clock_edge(path.required_lines)
    capture = None
    if capture_edge is not None:
        capture = capture_edge
        for line in path.required_lines:
            if line.pin:
                capture = line.time
    return launch_at, launch, launch_edge, capture, capture_edge


def literal(name):
    return f"``{name}``"


def cell_type(cell):
    return LIBRARY_SUFFIX.sub("", cell)


def setup_parts(path):
    """Shares of the data arrival: the input delay, runs of one cell type, wires and the clock skew."""
    launch_at, launch, launch_edge, capture, capture_edge = clock_times(path)
    parts = []
    if launch_edge is not None and capture is not None:
        credit = sum(line.delay for line in path.required_lines if line.text == "clock reconvergence pessimism")
        skew = (launch - launch_edge) - (capture - capture_edge) - credit
        parts.append((skew, "launch clock latency over capture's, less the reconvergence credit"))
    run = []

    def close_run():
        if run:
            pins = sorted({line.pin.rsplit("/", 1)[-1] for line in run})
            output = f" ({', '.join(pins)})" if len(run) > 1 and pins != ["Y"] else ""
            name = cell_type(run[0].cell)
            if len(run) > 1:
                text = f"{len(run)} {name} in a row{output}"
            else:
                text = f"{name} {literal(instance_of(run[0].pin))}"
            parts.append((sum(line.delay for line in run), text))
            run.clear()

    for line in path.arrival_lines[launch_at + 1:]:
        if line.text == "input external delay":
            parts.append((line.delay, "input external delay"))
        elif line.pin and line.cell in ("in", "out"):
            close_run()
            parts.append((line.delay, f"port {literal(line.pin)}"))
        elif line.driver:
            if run and cell_type(run[-1].cell) != cell_type(line.cell):
                close_run()
            run.append(line)
        elif line.pin:
            parts.append((line.delay, f"wire into {literal(line.pin)}"))
        else:
            close_run()
            parts.append((line.delay, line.text))
    close_run()
    return parts


def setup_row(path):
    delay, text = max(setup_parts(path), key=lambda part: part[0])
    share = 100.0 * delay / path.arrival if path.arrival > 0 else 0.0
    return [f"{path.arrival * 1000:.1f}", f"{text}, {delay * 1000:.1f} ps ({share:.0f} %)"]


def hold_row(path):
    launch_at, launch, launch_edge, capture, capture_edge = clock_times(path)
    data = path.arrival - launch
    if capture is None:
        difference = None
        requirement = path.required - launch
    else:
        difference = capture - launch
        requirement = path.required - capture
    demand = requirement + (difference or 0.0)
    if demand >= path.slack:
        larger = "clock difference" if (difference or 0.0) > requirement else "hold requirement"
        verdict = f"hold requirement and clock skew ({larger} larger)"
    else:
        verdict = "short data path"
    return [f"{data * 1000:.1f}", "n/a" if difference is None else f"{difference * 1000:.1f}",
            f"{requirement * 1000:.1f}", verdict]


def worst(paths, count):
    chosen = {}
    for path in sorted(paths, key=lambda path: (path.slack, MODES.index(path.mode), path.start, path.end)):
        key = (path.start, path.end, path.group)
        if key not in chosen:
            chosen[key] = [path, [path.mode]]
        elif abs(chosen[key][0].slack - path.slack) < 1e-9 and path.mode not in chosen[key][1]:
            chosen[key][1].append(path.mode)
    return list(chosen.values())[:count]


SETUP_HEADER = ["No.", "Start", "End", "Group", "Mode", "Slack (ps)", "Arrival (ps)", "Largest share of the arrival"]
HOLD_HEADER = ["No.", "Start", "End", "Group", "Mode", "Slack (ps)", "Data path (ps)", "Clock difference (ps)",
               "Hold requirement (ps)", "Margin set by"]


def rows(chosen, describe):
    table = []
    for number, (path, modes) in enumerate(chosen, 1):
        table.append([str(number), literal(path.start), literal(path.end), path.group, ", ".join(modes),
                      f"{path.slack * 1000:.1f}"] + describe(path))
    return table


def grid(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    head_rule = rule.replace("-", "=")

    def show(row):
        return "|" + "|".join(f" {text:<{width}} " for text, width in zip(row, widths)) + "|"

    return "\n".join([rule, show(header), head_rule] + [line for row in body for line in (show(row), rule)])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def read_side(run, corner, name, kind):
    paths = []
    for mode in MODES:
        for path in read_report(os.path.join(run, "timing", mode, corner, name), kind):
            path.mode = mode
            paths.append(path)
    return paths


def session(run, mode, corner, side, cells, work, top):
    stem = os.path.join(work, f"{mode}_{corner}_{side}")
    environment = dict(os.environ, PATHS_RUN=run, PATHS_MODE=mode, PATHS_CORNER=corner, PATHS_SIDE=side,
                       PATHS_CELLS=cells, PATHS_REPORT=stem + ".rpt", PATHS_TOP=top)
    if os.path.exists(stem + ".rpt"):
        os.remove(stem + ".rpt")
    began = time.monotonic()
    with open(stem + ".log", "w") as log:
        try:
            done = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION_SCRIPT],
                                  env=environment, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise ReportError("no sta on the PATH for the timing session")
    with open(stem + ".log") as log:
        text = log.read()
    error = re.search(r"^Error.*$", text, re.M)
    if done.returncode != 0 or "paths: session finished" not in text or error:
        reason = f": {error.group(0)}" if error else ""
        raise ReportError(f"the timing session {stem}.log failed (exit {done.returncode}){reason}")
    unannotated = set(re.findall(r"^\s+(\S+)$", text.split("unannotated drivers", 1)[-1].split("Found", 1)[0],
                                 re.M))
    paths = read_report(stem + ".rpt", side, allow_empty=True)
    for path in paths:
        path.mode = mode
        bare = [line.pin for line in path.arrival_lines + path.required_lines
                if line.driver and line.pin.replace("\\", "") in unannotated]
        if bare:
            raise ReportError(f"{stem}.rpt: path {path.start} to {path.end} has drivers without wires: "
                              f"{', '.join(bare)}")
    return paths, time.monotonic() - began


def through(run, cells, work, top):
    jobs = [(mode, corner, side) for side, corner in (("max", SETUP_CORNER), ("min", HOLD_CORNER)) for mode in MODES]
    found = {"max": [], "min": []}
    seconds = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {pool.submit(session, run, mode, corner, side, cells, work, top): side
                   for mode, corner, side in jobs}
        for future in concurrent.futures.as_completed(futures):
            paths, elapsed = future.result()
            found[futures[future]] += paths
            seconds.append(elapsed)
    for side, word in (("max", "setup"), ("min", "hold")):
        if not found[side]:
            raise ReportError(f"no {word} path passes through the cells of {cells}")
    return found, max(seconds)


def document(run, setup, hold, cells, found, seconds):
    name = os.path.basename(os.path.normpath(run))
    parts = [heading(f"Worst paths of {name}", "=")]
    parts.append(f"The paths are read from the sign-off reports of modes {' and '.join(MODES)} (setup.rpt at "
                 f"{SETUP_CORNER}, hold.rpt at {HOLD_CORNER}), each of which holds the five worst paths of every "
                 "path group. A path found in both modes is listed once, under the mode with the smaller slack. "
                 "The reports list output pins only, so the delay of a wire is counted in the cell that it "
                 "drives, except for the wire into the endpoint.\n")
    parts.append(heading(f"Setup at {SETUP_CORNER}", "-"))
    parts.append(grid(SETUP_HEADER, rows(worst(setup, COUNT), setup_row)) + "\n")
    parts.append(heading(f"Hold at {HOLD_CORNER}", "-"))
    parts.append("The data path runs from the launch clock at the startpoint (the reference pin for an input "
                 "port). The clock difference is the capture clock arrival less the launch clock arrival, and the "
                 "hold requirement holds the uncertainty and library hold time less the reconvergence credit. The "
                 "margin is set by the hold requirement and clock skew where these two add up to at least the "
                 "slack, and by a short data path otherwise.\n")
    parts.append(grid(HOLD_HEADER, rows(worst(hold, COUNT), hold_row)) + "\n")
    if cells:
        parts.append(heading("Through the listed cells", "-"))
        parts.append(f"The worst paths through any pin of the {count_lines(cells)} instances of "
                     f"{os.path.basename(cells)}, from timing sessions of the run's own netlist, wires and "
                     f"effective constraints (one session for each mode and corner, the longest "
                     f"{seconds:.0f} s).\n")
        parts.append(grid(SETUP_HEADER, rows(worst(found["max"], 1), setup_row)) + "\n")
        parts.append(grid(HOLD_HEADER, rows(worst(found["min"], 1), hold_row)) + "\n")
    return "\n".join(parts)


def count_lines(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--cells", help="file of instance names, one a line")
    parser.add_argument("--out", help="reStructuredText file to write")
    parser.add_argument("--work", help="folder for the timing sessions' reports and logs")
    parser.add_argument("--top", default="mdd")
    args = parser.parse_args()

    try:
        setup = read_side(args.run, SETUP_CORNER, "setup.rpt", "max")
        hold = read_side(args.run, HOLD_CORNER, "hold.rpt", "min")
        found, seconds = {}, 0.0
        if args.cells:
            if not os.path.isfile(args.cells) or count_lines(args.cells) == 0:
                raise ReportError(f"no instance list in {args.cells}")
            work = args.work or (os.path.dirname(os.path.abspath(args.out)) if args.out else tempfile.mkdtemp())
            os.makedirs(work, exist_ok=True)
            found, seconds = through(os.path.abspath(args.run), os.path.abspath(args.cells), work, args.top)
        text = document(args.run, setup, hold, args.cells, found, seconds)
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
