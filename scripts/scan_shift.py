#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16

INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
STITCHED   = re.compile(r"chain (\d+) holds (\d+) flops")
CELL       = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")

# Cells that may stand on a scan path between two flops, and whether they
# invert.
PATH_CELLS = {"BUF": False, "HB": False, "INV": True}


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(text):
    loads = {}
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip().lstrip("\\").strip()
            pins[pin] = net
            loads.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    return cells, loads


def path_kind(master):
    match = CELL.match(master)
    if not match:
        return None
    for prefix, inverts in PATH_CELLS.items():
        if match.group(1).startswith(prefix):
            return inverts
    return None


def next_stop(net, cells, loads, inversions=0, depth=0):
    # Returns (kind, name, inversions): a flop's scan input, a scan output
    # port, or nothing found.
    if net.startswith("scan_out["):
        return ("port", net, inversions)
    for name, pin in loads.get(net, []):
        master, _ = cells[name]
        if pin == "SI" and master.startswith("SDFH"):
            return ("flop", name, inversions)
    if depth > 64:
        return (None, net, inversions)
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        inverts = path_kind(master)
        if inverts is None or pin != "A" or "Y" not in pins:
            continue
        found = next_stop(pins["Y"], cells, loads, inversions + inverts, depth + 1)
        if found[0]:
            return found
    return (None, net, inversions)


def trace_chains(cells, loads):
    chains = []
    for chain in range(CHAINS):
        seen = set()
        count = 0
        inversions = 0
        stop = next_stop(f"scan_in[{chain}]", cells, loads)
        while stop[0] == "flop" and stop[1] not in seen:
            seen.add(stop[1])
            count += 1
            inversions += stop[2] + 1
            stop = next_stop(cells[stop[1]][1].get("QN", ""), cells, loads)
        inversions += stop[2]
        end = stop[1] if stop[0] == "port" else None
        chains.append({"length": count, "inversions": inversions, "end": end, "loop": stop[0] == "flop"})
    return chains


def stitched_lengths(path):
    lengths = {}
    for chain, count in STITCHED.findall(path.read_text()):
        lengths[int(chain)] = int(count)
    return lengths


# ============================================================================
# Cell models
# ============================================================================
# The kit models only its RVT cells. The LVT and SLVT cells of the netlist
# are modelled by renamed copies in the work folder.
def cell_models(kit, work, netlist_text):
    kit_files = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not kit_files:
        raise RuntimeError(f"no cell models in {kit}")
    files = list(kit_files)
    for flavor in ("L", "SL"):
        if f"_ASAP7_75t_{flavor} " not in netlist_text:
            continue
        for source in kit_files:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read_text(), flags=re.M | re.S)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            copy = work / "cells" / source.name.replace("_RVT_", f"_{flavor}VT_")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            files.append(copy)
    return files


# ============================================================================
# Shift
# ============================================================================
def run_shift(args, netlist, models, cycles, patterns, work):
    pattern_file = work / "patterns.hex"
    with pattern_file.open("w") as out:
        for cycle in range(cycles):
            word = sum(((patterns[chain] >> cycle) & 1) << chain for chain in range(CHAINS))
            out.write(f"{word:04x}\n")

    file_list = work / "files.f"
    lines = [f"-v {model}" for model in models] + [str(path) for path in args.models]
    lines += [str(netlist.resolve()), str(args.bench.resolve())]
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "scan_tb",
                                             f"+patterns={pattern_file}", f"+cycles={cycles}"]
    with (work / "simulation.log").open("w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        log.write(result.stdout)
    samples = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SCAN":
            samples[int(fields[1])] = fields[2]
    if result.returncode != 0 or "SCAN DONE" not in result.stdout or len(samples) != cycles:
        raise RuntimeError(f"the simulation failed (exit {result.returncode}, {len(samples)} of {cycles} "
                           f"cycles), see {work / 'simulation.log'}")
    return samples


def observed(samples, chain, cycles):
    # Scan outputs as an integer of known bits and a mask of unknown ones.
    value = 0
    unknown = 0
    for cycle in range(cycles):
        bit = samples[cycle][CHAINS - 1 - chain]
        if bit == "1":
            value |= 1 << cycle
        elif bit != "0":
            unknown |= 1 << cycle
    return value, unknown


def best_match(value, unknown, patterns, cycles, limit):
    # Chain, delay and inversion of the pattern that best explains an output.
    best = None
    for chain, pattern in enumerate(patterns):
        for delay in range(1, limit):
            window = ((1 << (cycles - delay)) - 1) << delay
            if window & unknown:
                continue
            shifted = (pattern << delay) & window
            for invert in (0, window):
                misses = bin((value ^ shifted ^ invert) & window).count("1")
                if best is None or misses < best[0]:
                    best = (misses, chain, delay, bool(invert))
    return best


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", type=pathlib.Path, default=pathlib.Path("build/flow/3_4_place.v"))
    parser.add_argument("--stitch-log", type=pathlib.Path, help="report of the stitch step with chain lengths")
    parser.add_argument("--simulator", required=True, help="four-state simulator command line")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", type=pathlib.Path, nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", type=pathlib.Path, default=pathlib.Path("tb/scan_tb.sv"))
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    start = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.bench, *args.models] + ([args.stitch_log] if args.stitch_log else []):
        if not path.is_file():
            print(f"scan: {path} is missing")
            print("scan: 0 passed, 16 failed")
            return 1

    # Chains and their expected lengths
    netlist_text = args.netlist.read_text()
    cells, loads = read_netlist(netlist_text)
    traced = trace_chains(cells, loads)
    expected = stitched_lengths(args.stitch_log) if args.stitch_log else {}
    faults = {}
    for chain, found in enumerate(traced):
        if found["end"] != f"scan_out[{chain}]":
            where = "a loop" if found["loop"] else found["end"] or "an open net"
            faults[chain] = f"traced to {where} after {found['length']} flops"
        elif args.stitch_log and expected.get(chain) != found["length"]:
            faults[chain] = f"traced {found['length']} flops, stitched {expected.get(chain)}"
        expected.setdefault(chain, found["length"])
    if any(length == 0 for length in expected.values()) or len(expected) != CHAINS:
        print("scan: no chain lengths found")
        print("scan: 0 passed, 16 failed")
        return 1

    # Patterns
    longest = max(expected.values())
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(cycles) for _ in range(CHAINS)]

    try:
        models = cell_models(args.cells, args.work, netlist_text)
        samples = run_shift(args, args.netlist, models, cycles, patterns, args.work)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan: {error}")
        print("scan: 0 passed, 16 failed")
        return 1

    # Outputs against the patterns
    passed = 0
    for chain in range(CHAINS):
        length = expected[chain]
        inverts = traced[chain]["inversions"] % 2 if chain not in faults else length % 2
        window = ((1 << (cycles - length)) - 1) << length
        value, unknown = observed(samples, chain, cycles)
        want = (patterns[chain] << length) & window
        if inverts:
            want ^= window
        misses = bin(((value ^ want) | unknown) & window).count("1")
        polarity = "inverting" if inverts else "true"
        line = f"chain {chain:2}  {length:5} flops  {polarity:9}  {cycles - length:5} bits"
        if misses == 0 and chain not in faults:
            passed += 1
            print(f"PASS  {line}  delivered after {length} cycles")
            continue
        notes = [faults[chain]] if chain in faults else []
        if misses:
            notes.append(f"{misses} bits wrong")
            match = best_match(value, unknown, patterns, cycles, cycles - 32)
            if match and match[0] == 0:
                notes.append(f"output is chain {match[1]}'s pattern after {match[2]} cycles"
                             f"{', inverted' if match[3] else ''}")
            elif unknown & window:
                notes.append(f"{bin(unknown & window).count('1')} bits unknown")
        print(f"FAIL  {line}  {'; '.join(notes)}")

    print(f"scan: {CHAINS} chains, {cycles} shift cycles, {time.time() - start:.0f} s")
    print(f"scan: {passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
