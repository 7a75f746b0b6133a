#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck job of a netlist against RTL or netlist
# ============================================================================
"""Writes the inputs and the job file of an eqcheck run.

Against the RTL, the job folder gets in/ with the reference of gatesyn
ref, a copy of the netlist without the scan outputs, and the synthesis
hints. Against another netlist (--golden), in/ gets copies of both
netlists without the scan outputs, and the libraries alone describe their
cells. job.yaml lies beside in/, and eqcheck runs in the job folder.
"""

import argparse
import os
import re
import shutil


def drop_output(text, port):
    """The netlist's top without one output port, which becomes a wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"eqcheck_job: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise SystemExit(f"eqcheck_job: no declaration of output {port}")
    return text


def copy_netlist(source, target, ports):
    """A copy of a netlist without the given output ports."""
    with open(source) as lines:
        text = lines.read()
    for port in ports:
        text = drop_output(text, port)
    with open(target, "w") as lines:
        lines.write(text)


def quoted(names):
    """A list of the job file, each name in quotes."""
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def golden_x(findings):
    """dont_care where the reference holds values that the RTL leaves open."""
    with open(findings) as lines:
        kinds = {line.split(None, 1)[0] for line in lines if line.strip()}
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        return "dont_care"
    return "free"


def needed_keys(hints):
    """Keys that the synthesis hints ask the job for."""
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as lines:
        for line in lines:
            found = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if found:
                keys[found.group(1)] = found.group(2)
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True, help="job folder, not behind a link")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="netlist that takes the place of the reference")
    parser.add_argument("--hints", help="synthesis hints, against the reference only")
    parser.add_argument("--findings", help="findings of gatesyn ref, against the reference only")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.golden and (args.hints or args.findings):
        parser.error("--hints and --findings belong to a job against the reference")
    if not args.golden and not (args.hints and args.findings):
        parser.error("a job against the reference needs --hints and --findings")

    job = os.path.realpath(args.job)
    inputs = os.path.join(job, "in")
    os.makedirs(inputs, exist_ok=True)
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.remove_port)

    # Golden and its reading
    if args.golden:
        copy_netlist(args.golden, os.path.join(inputs, "gold.v"), args.remove_port)
        keys = {
            "input_paths": quoted(["in/gold.v", "in/net.v"]),
            "golden_x": "free",
        }
    else:
        hints = os.path.join(inputs, "hints")
        shutil.rmtree(hints, ignore_errors=True)
        shutil.copytree(args.hints, hints)
        keys = {
            "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
            "golden_x": golden_x(args.findings),
            "coarse_cells": "true",
            "hints": quoted(["in/hints"]),
        }

    constants = dict(entry.split("=", 1) for entry in args.constant)
    keys.update({
        "verilog_design1_top": args.top,
        "verilog_design2_top": args.top,
        "liberty_files": quoted(os.path.realpath(lib) for lib in args.lib),
        "mode": "replace",
        "clock": quoted(args.clock),
        "constants": "{" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "report_json": "report.json",
        "log_file": "eqcheck.log",
        "budget_wall_s": str(args.wall),
        "threads": str(args.threads),
    })
    # Several clocks: the pulse rule would need a timer, so glitches and
    # crossings are left to timing and the crossing check.
    if len(args.clock) > 1:
        keys["control_rule"] = "off"
    if args.ignore_cell:
        keys["ignored_cells"] = quoted(args.ignore_cell)
    if args.hints:
        keys.update(needed_keys(args.hints))

    with open(os.path.join(job, "job.yaml"), "w") as target:
        for key, value in keys.items():
            separator = "" if value.startswith("\n") else " "
            target.write(f"{key}:{separator}{value}\n")


if __name__ == "__main__":
    main()
