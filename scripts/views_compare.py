import argparse
import csv
import sys
from pathlib import Path

PORT_GROUPS = [
    ("feed_in", "feed_a_, feed_b_ inputs"),
    ("rec_in", "rec_ inputs"),
    ("rec_out", "rec_ outputs"),
    ("cap_in", "cap_ inputs"),
    ("cap_out", "cap_ outputs"),
    ("ahb_in", "ahb_ inputs"),
    ("ahb_out", "ahb_ outputs"),
    ("scan_in", "scan_ inputs"),
    ("scan_out", "scan_ outputs"),
    ("reset_in", "resets"),
]
CHECKS = ("setup", "hold")

# The models give the resets no arc, and the flat view bounds them by a maximum delay with no hold check.
EXPECTED_NONE = {
    ("reset_in", "model", "setup"),
    ("reset_in", "model", "hold"),
    ("reset_in", "flat", "hold"),
}


def read_rows(path):
    if not path.is_file():
        raise SystemExit(f"views compare FAIL: missing {path}")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["kind", "group", "check", "slack", "startpoint", "endpoint"]:
            raise SystemExit(f"views compare FAIL: unexpected columns in {path}")
        for row in reader:
            key = (row["kind"], row["group"], row["check"])
            if key in rows:
                raise SystemExit(f"views compare FAIL: {path} holds {key} twice")
            if row["slack"] == "none":
                rows[key] = None
            else:
                try:
                    rows[key] = float(row["slack"])
                except ValueError:
                    raise SystemExit(f"views compare FAIL: unparsed slack {row['slack']!r} in {path}")
    return rows


def text(value):
    return "none" if value is None else f"{value:.1f}"


def compare(left, right, tolerance):
    """The difference right minus left, and what is wrong with it, if anything."""
    if left is None or right is None:
        return None, "no path"
    difference = right - left
    if abs(difference) > tolerance:
        return difference, f"differs by {difference:+.1f} ps"
    return difference, ""


# the block flat against a top with its timing model
def models(args):
    header = ["group", "mode", "corner", "setup flat", "setup model", "difference",
              "hold flat", "hold model", "difference"]
    table = []
    failures = []
    worst = 0.0
    for mode in args.modes.split():
        for corner in args.corners.split():
            flat = read_rows(args.dir / f"flat_{mode}_{corner}.tsv")
            model = read_rows(args.dir / f"model_{mode}_{corner}.tsv")
            for group, label in PORT_GROUPS:
                line = [label, mode, corner]
                for check in CHECKS:
                    key = ("port", group, check)
                    for view, rows in (("flat", flat), ("model", model)):
                        if key not in rows:
                            failures.append(f"{mode} {corner} {group} {check}: no row in the {view} view")
                    values = {view: rows.get(key) for view, rows in (("flat", flat), ("model", model))}
                    expected = {view for view in values if (group, view, check) in EXPECTED_NONE}
                    if expected:
                        for view, value in values.items():
                            if view in expected and value is not None:
                                failures.append(f"{mode} {corner} {group} {check}: a {view} path where none is expected")
                            if view not in expected and value is None:
                                failures.append(f"{mode} {corner} {group} {check}: no {view} path")
                        line += [text(values["flat"]), text(values["model"]), "-"]
                        continue
                    difference, problem = compare(values["flat"], values["model"], args.tolerance)
                    if problem:
                        failures.append(f"{mode} {corner} {group} {check}: {problem}")
                    if difference is not None:
                        worst = max(worst, abs(difference))
                    line += [text(values["flat"]), text(values["model"]),
                             "-" if difference is None else f"{difference:+.1f}"]
                table.append(line)
    write_table(args.out, header, table)
    verdict(args.out, "models", failures, f"largest difference {worst:.1f} ps, tolerance {args.tolerance:.1f} ps")


# the project's constraints against the resolved hand-off constraints, both on the flat block
def sdc(args):
    header = ["group", "mode", "corner", "setup project", "setup hand-off", "difference",
              "hold project", "hold hand-off", "difference"]
    table = []
    failures = []
    worst = 0.0
    for mode in args.modes.split():
        for corner in args.corners.split():
            project = read_rows(args.dir / f"project_{mode}_{corner}.tsv")
            handoff = read_rows(args.dir / f"handoff_{mode}_{corner}.tsv")
            keys = sorted({(kind, group) for kind, group, _ in project} | {(kind, group) for kind, group, _ in handoff},
                          key=lambda key: (key[0] != "clock", key[1]))
            for kind, group in keys:
                line = [f"{kind} {group}", mode, corner]
                for check in CHECKS:
                    key = (kind, group, check)
                    if key not in project or key not in handoff:
                        failures.append(f"{mode} {corner} {kind} {group} {check}: in one file only")
                        line += ["-", "-", "-"]
                        continue
                    left, right = project[key], handoff[key]
                    if left is None and right is None:
                        line += ["none", "none", "-"]
                        continue
                    difference, problem = compare(left, right, args.tolerance)
                    if problem:
                        failures.append(f"{mode} {corner} {kind} {group} {check}: {problem}")
                    if difference is not None:
                        worst = max(worst, abs(difference))
                    line += [text(left), text(right), "-" if difference is None else f"{difference:+.1f}"]
                table.append(line)
    write_table(args.out, header, table)
    verdict(args.out, "constraints", failures, f"largest difference {worst:.1f} ps, tolerance {args.tolerance:.1f} ps")


def write_table(path, header, table):
    widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + table]
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def verdict(path, subject, failures, summary):
    with path.open("a") as handle:
        for failure in failures:
            line = f"views compare FAIL: {subject}, {failure}"
            print(line)
            handle.write(line + "\n")
        line = f"views compare {'FAIL' if failures else 'PASS'}: {subject}, {summary}"
        print(line)
        handle.write(line + "\n")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="worst slack per group in two timing views of the block")
    parser.add_argument("what", choices=["models", "sdc"])
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    {"models": models, "sdc": sdc}[args.what](args)


if __name__ == "__main__":
    main()
