#!/usr/bin/env python3
"""Writes the design description of a change: the project's, with its RTL and testbench files taken from the change's
patched copies and the change's own tests added to the testbench's runs. Generated into the build folder."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design description")
    parser.add_argument("--folder", required=True, help="the change's folder, holding the patched rtl/ and tb/")
    parser.add_argument("--plusargs", required=True, help="the change's own testbench runs, one a line")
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
    with open(args.plusargs) as handle:
        added = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not added:
        sys.exit(f"change design: FAIL {args.plusargs} names no testbench run")
    for line in added:
        if not line.startswith("+test="):
            sys.exit(f"change design: FAIL {args.plusargs}: {line} is not a +test= run")
        if line in design["bench"]["plusargs"]:
            sys.exit(f"change design: FAIL {args.plusargs}: {line} is a run of the project already")
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + added

    with open(args.out + ".partial", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".partial", args.out)
    print(f"change design: {args.out}, {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} testbench runs")


if __name__ == "__main__":
    main()
