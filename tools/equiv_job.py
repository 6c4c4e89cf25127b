#!/usr/bin/env python3
"""Prove a netlist equal to the RTL with eqcheck, after writing the reference with gatesyn ref.

With --from-reset the netlist is that of a changed copy of the RTL (a mutant), and the proof runs in mode
reset: both designs start from the resets of design.json, registers are free, and a difference is written
as waves to difference.vcd.

Exit status: 0 only when eqcheck exits 0 with an EQUIVALENT verdict, 1 otherwise.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

SYNTH_EXE = os.environ.get("SYNTH_EXE", "gatesyn")
EQUIV_EXE = os.environ.get("EQUIV_EXE", "eqcheck")

EQUIV_EXIT = {
    1: "not equivalent",
    2: "no answer within the budget",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}

# findings of the reference that need golden_x: dont_care
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv: FAIL {message}")
    sys.exit(1)


def slow_libraries(flow_home):
    # the libraries of the synthesis script, in its order
    lib_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            prefix = f"asap7sc7p5t_{family}_{vt}_SS_nldm_"
            names = sorted(name for name in os.listdir(lib_dir) if name.startswith(prefix) and ".lib" in name)
            if not names:
                fail(f"no {prefix}* library in {lib_dir}")
            libraries.append(os.path.join(lib_dir, names[0]))
    for macro in ("fakeram7_256x34", "fakeram7_256x32"):
        libraries.append(os.path.join(lib_dir, f"{macro}.lib"))
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"missing library {path}")
    return libraries


def strip_ports(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        fail(f"no module {top} in the netlist")
    open_paren = start.end() - 1
    header_end = text.index(");", open_paren)
    header = text[:header_end]
    names = [name.strip() for name in header[open_paren + 1:].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = header[:open_paren + 1] + ",\n    ".join(kept) + text[header_end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def hint_keys(hints_dir):
    # gatesyn names the job keys that its hints need in comment lines of hints.lec
    keys = {}
    path = os.path.join(hints_dir, "hints.lec")
    if not os.path.isfile(path):
        fail(f"no hints.lec in {hints_dir}")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
    return keys


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist")
    parser.add_argument("--hints", help="folder written by write_hints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output of the layout, off both sides")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds")
    parser.add_argument("--from-reset", action="store_true",
                        help="mode reset with the resets of design.json, registers free, for a netlist of changed RTL")
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--unit", help="one module of the RTL instead of the top, from reset")
    parser.add_argument("--unit-source", help="changed source of the unit, synthesized here")
    parser.add_argument("--unit-parameter", action="append", default=[], help="NAME=VALUE of the changed unit")
    parser.add_argument("--unit-clock", action="append", default=[])
    parser.add_argument("--unit-reset", action="append", default=[], help="PORT=VALUE")
    args = parser.parse_args()
    if args.unit:
        if not (args.unit_source and args.unit_clock and args.unit_reset):
            fail("--unit needs --unit-source, --unit-clock and --unit-reset")
        args.from_reset = True
    elif not (args.netlist and args.hints):
        fail("--netlist and --hints are needed")

    with open(args.design) as handle:
        design = json.load(handle)
    top = args.unit or design["top"]
    clocks = args.unit_clock or [clock["port"] for clock in design["clocks"]]
    rtl_files = design["files"]
    for path in [args.netlist or args.unit_source, *rtl_files]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # eqcheck refuses paths through a link and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = slow_libraries(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    # reference
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "findings.txt")
    command = [SYNTH_EXE, "ref", "--top", top, "-o", reference, "--findings", findings]
    for library in libraries:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += rtl_files
    with open(os.path.join(work, "ref.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(reference):
        fail(f"the reference was not written (exit {status}, see {work}/ref.log)")
    kinds = {}
    with open(findings) as handle:
        for line in handle:
            kind, _, place = line.strip().partition(" ")
            kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail(f"the reference stopped: {kinds['stop'][0]}")
    if "z" in kinds:
        fail(f"the RTL drives z ({kinds['z'][0]}), which this job does not compare")
    dont_care = sorted(DONT_CARE_KINDS & kinds.keys())
    for kind in dont_care:
        print(f"equiv: note: the reference has {kind} at {', '.join(kinds[kind])}; golden_x is dont_care")

    if args.unit:
        # the changed unit alone, by flags, with its stages as hints
        command = [SYNTH_EXE, "--top", top, "--threads", str(args.threads), "--same-polarity",
                   "--stages", os.path.join(inputs, "hints"), "-o", os.path.join(inputs, "netlist.v")]
        for library in libraries:
            command += ["--lib", library]
        for item in args.unit_parameter:
            command += ["-G", item]
        command.append(args.unit_source)
        with open(os.path.join(work, "synth.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"the unit was not synthesized (exit {status}, see {work}/synth.log)")
        extra = {}
    else:
        # netlist without the layout's scan outputs
        with open(args.netlist) as handle:
            netlist = handle.read()
        with open(os.path.join(inputs, "netlist.v"), "w") as handle:
            handle.write(strip_ports(netlist, top, args.remove_port))
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        extra = hint_keys(args.hints)

    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        held[port] = value
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(libraries)}",
    ]
    if args.unit:
        levels = dict(item.split("=", 1) for item in args.unit_reset)
    elif args.from_reset:
        resets = [design["reset"], *design.get("more_resets", [])]
        if any(reset["sync"] for reset in resets):
            fail("a synchronous reset in design.json, which this job does not hold")
        levels = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}
    if args.from_reset:
        job += [
            "mode: reset",
            "reset: {" + ", ".join(f"{port}: {value}" for port, value in levels.items()) + "}",
            f"reset_cycles: {args.reset_cycles}",
        ]
    else:
        job.append("mode: replace")
    job += [
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    if held:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}")
    job += [f"{key}: {value}" for key, value in extra.items()]
    job += [
        "hints: ['inputs/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    print(f"equiv: {args.netlist or args.unit_source} against the RTL of {top}, clocks {', '.join(clocks)}, in {work}")
    start = time.monotonic()
    try:
        with open(os.path.join(work, "eqcheck.out"), "w") as log:
            status = subprocess.run([EQUIV_EXE, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 600).returncode
    except subprocess.TimeoutExpired:
        fail(f"no verdict {args.budget + 600} s after the start")
    with open(os.path.join(work, "eqcheck.out")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line]
    for line in verdicts:
        print("equiv: " + line[line.index("Verdict:"):])
    print(f"equiv: {time.monotonic() - start:.0f} s")
    if status != 0:
        fail(f"eqcheck exit {status}: {EQUIV_EXIT.get(status, 'unknown status')} (see {work}/eqcheck.out)")
    if not verdicts or "EQUIVALENT (exit 0)" not in verdicts[-1]:
        fail(f"eqcheck exit 0 without an EQUIVALENT verdict (see {work}/eqcheck.out)")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
