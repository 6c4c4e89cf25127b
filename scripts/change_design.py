#!/usr/bin/env python3
"""Writes the design description of a change: the project's, with its RTL and testbench files taken from the change's
patched copies and its testbench runs from the change's list. Generated into the build folder."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design description")
    parser.add_argument("--folder", required=True, help="the change's folder, holding the patched rtl/ and tb/")
    parser.add_argument("--plusargs", required=True, help="the change's testbench runs, one a line")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    folder = os.path.normpath(args.folder)

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            return path
        copy = os.path.join(folder, path)
        if not os.path.isfile(copy):
            sys.exit(f"change design: FAIL no patched copy {copy}")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    # every run of the project stays, in its order, and may only name more tests after its own
    with open(args.plusargs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    project = design["bench"]["plusargs"]
    if len(runs) != len(project):
        sys.exit(f"change design: FAIL {args.plusargs} has {len(runs)} runs, the project {len(project)}")
    for kept, run in zip(project, runs):
        if run != kept and not run.startswith(kept + " +then=") and not run.startswith(kept + ","):
            sys.exit(f"change design: FAIL {args.plusargs}: {run} does not keep the project's run {kept}")
    design["bench"]["plusargs"] = runs

    with open(args.out + ".partial", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".partial", args.out)
    print(f"change design: {args.out}, {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} testbench runs")


if __name__ == "__main__":
    main()
