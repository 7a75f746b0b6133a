#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state run for unknown control outputs
# ============================================================================

import argparse
import pathlib
import shlex
import subprocess
import sys
import time

from scan_shift import cell_models


def main():
    parser = argparse.ArgumentParser(description="four-state run of the RTL or a netlist after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", type=pathlib.Path, nargs="+", help="RTL files")
    source.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--simulator", required=True, help="four-state simulator command line")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", type=pathlib.Path, nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", type=pathlib.Path, default=pathlib.Path("tb/xcheck_tb.sv"))
    parser.add_argument("--case", type=pathlib.Path, default=pathlib.Path("tests/cases/small"))
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    start = time.time()
    name = "netlist" if args.netlist else "rtl"
    design = [args.netlist] if args.netlist else args.rtl
    args.work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in design + args.models + [args.bench, args.case / "counts.hex"] if not path.is_file()]
    if missing:
        print(f"xcheck {name}: {missing[0]} is missing")
        print("xcheck: 0 passed, 1 failed")
        return 1

    # Files
    design_text = args.netlist.read_text() if args.netlist else ""
    try:
        cells = cell_models(args.cells, args.work, design_text)
    except RuntimeError as error:
        print(f"xcheck {name}: {error}")
        print("xcheck: 0 passed, 1 failed")
        return 1
    file_list = args.work / "files.f"
    lines = [f"-v {cell.resolve()}" for cell in cells]
    lines += [str(path.resolve()) for path in args.models + design + [args.bench]]
    file_list.write_text("\n".join(lines) + "\n")

    # Run
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "xcheck_tb", f"+case={args.case}"]
    log = args.work / "simulation.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        status = None
    log.write_text(output)

    # Verdict
    # The bench's own lines are kept. A run passes only with its pass line,
    # no unknown reported and a clean exit.
    bench_lines = [line for line in output.splitlines() if line.startswith("XCHECK")]
    for line in bench_lines:
        print(line)
    passed = status == 0 and "XCHECK PASS" in bench_lines and not any("unknown" in line for line in bench_lines)
    if status != 0:
        print(f"xcheck {name}: the simulation ended with status {status}, see {log}")
    print(f"xcheck {name}: {'PASS' if passed else 'FAIL'}, {time.time() - start:.0f} s")
    print(f"xcheck: {int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
