#!/usr/bin/env python3
# ============================================================================
# gates_as_enables.py : a netlist copy with its clock gates read as enables
# ============================================================================
"""Writes a copy of a flat netlist in which each register clock gate is
read as the load enable of the flip-flops that it clocks.

A clock gate cell (ICG*: a latch that holds ENA | SE while CLK is low, and
GCLK = CLK & latch) lets its flip-flops take D at a rising edge of CLK
exactly when ENA | SE was high before that edge. The copy moves each such
flip-flop to the gate's own CLK net and gives its data pin

    (ENA | SE) ? D : Q       with Q = ~QN, from OR2, INV and AO22 cells,

and the same choice on its scan input SI where it has one, so that two
netlists whose syntheses group equal enables onto different gates can be
compared register by register. A gate is converted only when
everything it drives, through non-inverting buffers, is the clock pin of a
rising-edge flip-flop; any other gate (one that drives a macro clock pin,
for instance) stays as it is and is counted. The gate cells and their
buffers stay in the copy, unread.

What the copy takes for granted is the gate's timing: that ENA and SE
settle before the rising edge. The sign-off's timing checks the gates'
enable pins.

The script fails when the netlist has no clock gate it can convert, and
when a flip-flop it would convert lacks a pin it needs.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
GATE_PREFIX = "ICG"
FLOP_PREFIXES = ("DFFHQN", "SDFH")
BUFFER_PREFIXES = ("BUF", "HB")
OR_CELL = "OR2x2_ASAP7_75t_R"
INV_CELL = "INVx1_ASAP7_75t_R"
MUX_CELL = "AO22x1_ASAP7_75t_R"


def net_text(net):
    """A net as it is written before a closing bracket or comma."""
    return net + " " if net.startswith("\\") else net


def parse(text):
    """Each instance as (cell, name, pins, start, end)."""
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((cell, name, pins, match.start(), match.end()))
    return instances


def convert(text, prefix):
    """The converted text and its counts."""
    instances = parse(text)
    if not instances:
        sys.exit("gates_as_enables: no instance read")
    loads = defaultdict(list)
    for index, (_, _, pins, _, _) in enumerate(instances):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((index, pin))

    edits, wires, cells = {}, [], []
    kept = 0
    for index, (cell, name, pins, _, _) in enumerate(instances):
        if not cell.startswith(GATE_PREFIX):
            continue
        flops, convertible, nets = [], True, [pins.get("GCLK")]
        while nets and convertible:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                load_cell, _, load_pins, _, _ = instances[load]
                if load_cell.startswith(FLOP_PREFIXES) and pin == "CLK":
                    flops.append(load)
                elif load_cell.startswith(BUFFER_PREFIXES) and pin == "A" and "Y" in load_pins:
                    nets.append(load_pins["Y"])
                else:
                    convertible = False
        if not convertible or not flops or not {"ENA", "SE", "CLK"} <= set(pins):
            kept += 1
            continue
        tag = f"{prefix}{index}"
        enable, enable_n = f"{tag}_en", f"{tag}_en_n"
        wires.append(f" wire {enable};")
        wires.append(f" wire {enable_n};")
        cells.append(f" {OR_CELL} {tag}_or (.A({net_text(pins['ENA'])}), .B({net_text(pins['SE'])}), .Y({enable}));")
        cells.append(f" {INV_CELL} {tag}_inv (.A({enable}), .Y({enable_n}));")
        for number, flop in enumerate(flops):
            flop_cell, flop_name, flop_pins, _, _ = instances[flop]
            if not {"D", "QN", "CLK"} <= set(flop_pins) or flop in edits:
                sys.exit(f"gates_as_enables: flip-flop {flop_name} ({flop_cell}) can't be converted")
            held, chosen = f"{tag}_{number}_q", f"{tag}_{number}_d"
            wires.append(f" wire {held};")
            wires.append(f" wire {chosen};")
            cells.append(f" {INV_CELL} {tag}_{number}_qinv (.A({net_text(flop_pins['QN'])}), .Y({held}));")
            cells.append(f" {MUX_CELL} {tag}_{number}_mux (.A1({enable}), .A2({net_text(flop_pins['D'])}), "
                         f".B1({enable_n}), .B2({held}), .Y({chosen}));")
            edits[flop] = dict(flop_pins, CLK=pins["CLK"], D=chosen)
            if "SI" in flop_pins:
                shifted = f"{tag}_{number}_si"
                wires.append(f" wire {shifted};")
                cells.append(f" {MUX_CELL} {tag}_{number}_simux (.A1({enable}), .A2({net_text(flop_pins['SI'])}), "
                             f".B1({enable_n}), .B2({held}), .Y({shifted}));")
                edits[flop]["SI"] = shifted
    if not edits:
        sys.exit("gates_as_enables: no clock gate that drives flip-flops alone was found")

    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    if not header:
        sys.exit("gates_as_enables: no module header read")
    out = [text[: header.end()], "\n" + "\n".join(wires) + "\n"]
    last = header.end()
    for index in sorted(edits):
        cell, name, _, start, end = instances[index]
        out.append(text[last:start])
        body = ", ".join(f".{pin}({net_text(net)})" for pin, net in edits[index].items())
        out.append(f"\n {cell} {name} ({body});")
        last = end
    rest = text[last:]
    close = rest.rfind("endmodule")
    if close < 0:
        sys.exit("gates_as_enables: no endmodule read")
    out += [rest[:close], "\n".join(cells) + "\n", rest[close:]]
    gates = sum(1 for cell, *_ in instances if cell.startswith(GATE_PREFIX))
    return "".join(out), gates - kept, kept, len(edits)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="gate_enable_", help="start of the names that the copy adds")
    args = parser.parse_args()
    with open(args.netlist) as lines:
        text = lines.read()
    if args.prefix in text:
        sys.exit(f"gates_as_enables: the netlist already holds names that start with {args.prefix}")
    result, converted, gates_kept, flops = convert(text, args.prefix)
    with open(args.output, "w") as lines:
        lines.write(result)
    print(f"gates_as_enables: {args.netlist}: {converted} clock gates read as the enables of {flops} "
          f"flip-flops, {gates_kept} kept as gates")


if __name__ == "__main__":
    main()
