#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py : standard cells of a netlist by unit
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

# Units by instance name prefix, first match wins
UNITS = [
    ("bank slices",             re.compile(r"^g_stream\[\d\]\.u_lane\.g_slice\[\d\]\.")),
    ("lanes without slices",    re.compile(r"^g_stream\[\d\]\.u_lane\.")),
    ("stream outputs",          re.compile(r"^g_stream\[\d\]\.u_stream_out\.")),
    ("descriptor unit",         re.compile(r"^u_desc\.")),
    ("parity engine",           re.compile(r"^u_parity\.")),
    ("parser",                  re.compile(r"^u_parser\.")),
    ("codeword buffer",         re.compile(r"^u_cwbuf\.")),
    ("ingress",                 re.compile(r"^u_ingress\.")),
    ("pass-through",            re.compile(r"^u_passthrough\.")),
    ("AXI registers",           re.compile(r"^u_regs\.")),
    ("halves and resets",       re.compile(r"^(u_halves|u_reset_core|u_reset_reg)\.")),
]
UNATTRIBUTED = "unattributed"

# Buffers and ties, which the sizing rule leaves out
BUFFER_OR_TIE = re.compile(r"^(BUF|HB|TIE)")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
LIB_TOKEN = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")


def output_pins(library_files):
    outputs = collections.defaultdict(set)
    for path in library_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        cell = None
        pin = None
        for match in LIB_TOKEN.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name
            elif kind in ("pin", "bus"):
                pin = name
            elif cell and pin and direction == "output":
                outputs[cell].add(pin)
    return outputs


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def read_netlist(path, library_files):
    outputs = output_pins(library_files)
    with open(path) as netlist:
        text = netlist.read()

    # Instances, the nets they drive and the instances that load each net
    masters = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        name = name.lstrip("\\").strip()
        if master not in outputs:
            sys.exit(f"cell_breakdown: no library cell {master} for {name}")
        masters[name] = master
        for pin, connected in CONNECTION.findall(body):
            for net in connected.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in outputs[master]:
                    drives[name].append(net)
                else:
                    loads[net].append(name)
    if not masters:
        sys.exit(f"cell_breakdown: no instance read from {path}")
    return masters, drives, loads


def assign_units(masters, drives, loads):
    # Named instances take the unit of their prefix. Every other cell goes
    # to the unit that most of its loads belong to, worked back from the
    # registers, and a cell whose loads are only ports to that of its
    # drivers.
    unit = {name: unit_of(name) for name in masters}
    done = {name for name, found in unit.items() if found}

    def vote(neighbours):
        votes = collections.Counter(unit[other] for other in neighbours if unit[other])
        return votes.most_common(1)[0][0] if votes else None

    def load_cells(name):
        return [load for net in drives[name] for load in loads[net] if load in masters]

    for first in masters:
        stack = [first]
        started = set()
        while stack:
            name = stack[-1]
            if name in done:
                stack.pop()
                continue
            if name not in started:
                started.add(name)
                stack.extend(load for load in load_cells(name) if load not in done and load not in started)
                continue
            stack.pop()
            unit[name] = vote(load_cells(name))
            done.add(name)

    drivers = {net: name for name, nets in drives.items() for net in nets}
    fan_in = collections.defaultdict(list)
    for net, users in loads.items():
        if net in drivers:
            for user in users:
                fan_in[user].append(drivers[net])
    open_cells = [name for name in masters if not unit[name]]
    while open_cells:
        for name in open_cells:
            unit[name] = vote(fan_in[name])
        still_open = [name for name in open_cells if not unit[name]]
        if len(still_open) == len(open_cells):
            break
        open_cells = still_open
    for name in open_cells:
        unit[name] = UNATTRIBUTED
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    masters, drives, loads = read_netlist(args.netlist, args.lib)
    unit = assign_units(masters, drives, loads)
    by_name = {name for name in masters if unit_of(name)}

    # Counts
    macros = {name for name, master in masters.items() if master in args.macro}
    cells = collections.Counter()
    named = collections.Counter()
    buffers = collections.Counter()
    for name, master in masters.items():
        if name in macros:
            continue
        cells[unit[name]] += 1
        if name in by_name:
            named[unit[name]] += 1
        if BUFFER_OR_TIE.match(master):
            buffers[unit[name]] += 1

    total = sum(cells.values())
    print(f"cell_breakdown: {args.netlist}, {total} standard cells and {len(macros)} macros")
    print(f"{'unit':<24} {'cells':>7} {'share':>6} {'by name':>8} {'by loads':>9} {'buffers and ties':>17}")
    for unit_name in [name for name, _ in UNITS] + [UNATTRIBUTED]:
        count = cells[unit_name]
        print(f"{unit_name:<24} {count:>7} {100 * count / total:>5.1f}% {named[unit_name]:>8} "
              f"{count - named[unit_name]:>9} {buffers[unit_name]:>17}")
    print(f"{'total':<24} {total:>7} {100.0:>5.1f}% {sum(named.values()):>8} "
          f"{total - sum(named.values()):>9} {sum(buffers.values()):>17}")
    print(f"cell_breakdown: {total - sum(buffers.values())} cells without buffers and ties")


if __name__ == "__main__":
    main()
