#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck job of a layout netlist against the RTL
# ============================================================================
"""Writes the inputs and the job file of an eqcheck run.

The job folder gets in/ with the reference of gatesyn ref, a copy of the
netlist without the scan outputs, and the synthesis hints, and job.yaml
beside it. eqcheck runs in the job folder.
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
    parser.add_argument("--hints", required=True)
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    job = os.path.realpath(args.job)
    inputs = os.path.join(job, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = drop_output(text, port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    hints = os.path.join(inputs, "hints")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(args.hints, hints)

    constants = dict(entry.split("=", 1) for entry in args.constant)
    keys = {
        "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top": args.top,
        "verilog_design2_top": args.top,
        "liberty_files": quoted(os.path.realpath(lib) for lib in args.lib),
        "mode": "replace",
        "golden_x": golden_x(args.findings),
        "coarse_cells": "true",
        "clock": quoted(args.clock),
        "constants": "{" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "hints": quoted(["in/hints"]),
        "report_json": "report.json",
        "log_file": "eqcheck.log",
        "budget_wall_s": str(args.wall),
        "threads": str(args.threads),
    }
    # Several clocks: the pulse rule would need a timer, so glitches and
    # crossings are left to timing and the crossing check.
    if len(args.clock) > 1:
        keys["control_rule"] = "off"
    if args.ignore_cell:
        keys["ignored_cells"] = quoted(args.ignore_cell)
    keys.update(needed_keys(args.hints))

    with open(os.path.join(job, "job.yaml"), "w") as target:
        for key, value in keys.items():
            separator = "" if value.startswith("\n") else " "
            target.write(f"{key}:{separator}{value}\n")


if __name__ == "__main__":
    main()
