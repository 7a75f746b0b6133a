#!/usr/bin/env python3
# ============================================================================
# power_table.py : power of a sign-off run by unit and by kind
# ============================================================================
# Reads the instance table, the activity and the report of one sign-off
# run (build/signoff/NAME) and prints, as reStructuredText:
#   - the power at the run's corner by unit and by kind;
#   - each macro's share of cycles with a request and with a clock edge.
# The fixed share of each macro instance comes from the limits file, as
# the sign-off adds it. The sum of the table must equal the run's
# power_mw within 0.05 mW, or the script fails.
#
#   python3 scripts/power_table.py build/signoff/lenc [signoff/lenc.limits.toml]

import json
import re
import sys
import tomllib
from collections import defaultdict

# ============================================================================
# Classes
# ============================================================================
KINDS = [
    ("fixed", "Macro fixed share"),
    ("macro_clock", "Macro clock pins"),
    ("macro_other", "Other macro pins, macro leakage"),
    ("tree", "Clock tree and gates"),
    ("registers", "Registers"),
    ("logic", "Logic"),
    ("leakage", "Cell leakage"),
]

UNITS = [
    (r"g_stream\[\d\]\.u_lane\.", "Tone lanes (4)"),
    (r"u_cwbuf\.", "Codeword buffer and emitter"),
    (r"u_parity\.", "Parity engine"),
    (r"u_desc\.", "Descriptor table"),
    (r"u_parser\.", "Stream parser"),
    (r"u_ingress\.", "Ingress"),
    (r"g_stream\[\d\]\.u_stream_out\.", "Stream outputs (4)"),
    (r"u_passthrough\.", "LLR pass-through"),
    (r"u_regs\.", "Registers block"),
    (r"(u_halves|u_reset_core|u_reset_reg)\.", "Halves, resets"),
    (r"", "Top level: tree, gates, port and repair buffers"),
]

# Clock tree cells by the names the flow gives them; every clock gate too
TREE_NAMES = re.compile(r"^(clkbuf|clkload|sram_clock|sram_feed|gate_delay|clk_reg_delay)")
MACRO_CELLS = re.compile(r"^(fakeram|fakeregfile)")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|ASYNC)")
CLOCK_PINS = ("clk", "rclk", "wclk")
PERIOD_EDGES = 2e9     # toggles a second of a 1 GHz clock
EVERY_CYCLE = 0.99     # a clock pin with an edge in this share of cycles
HOLDING = 0.1          # a flop that changes in at most this share of cycles


def unit_of(name):
    for pattern, label in UNITS:
        if re.match(pattern, name):
            return label
    raise ValueError(name)


def read_run(run, limits):
    """The instance power of one sign-off run by unit and kind.

    Returns the run's power_mw, the table {unit: {kind: mW}}, the macros as
    tuples (name, unit, clock edge shares, enable shares, internal,
    switching, leakage), internal, switching and leakage in mW, and the
    register groups clocked in every cycle {group: [flops, holding, mW]}.
    """
    with open(limits, "rb") as handle:
        fixed_mw = tomllib.load(handle)["power"]["macro_mw"]
    with open(f"{run}/report.json") as handle:
        reported = json.load(handle)["figures"]["power_mw"]

    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(f"{run}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)),
                                                              float(match.group(3)))

    table = defaultdict(lambda: defaultdict(float))
    macros = []
    groups = defaultdict(lambda: [0, 0, 0.0])
    with open(f"{run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: unparsed line {line!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6:
                sys.exit(f"power_table: {name} does not add up")
            unit = unit_of(name)
            row = table[unit]
            if MACRO_CELLS.match(cell):
                master = next((key for key in fixed_mw if cell.startswith(key)), None)
                if master is None:
                    sys.exit(f"power_table: no fixed share for {cell}")
                row["fixed"] += fixed_mw[master]
                row["macro_clock"] += internal
                row["macro_other"] += switching + leakage
                pins = [pin for pin in CLOCK_PINS if f"{name}.{pin}" in activity]
                if not pins:
                    sys.exit(f"power_table: no clock pin activity for {name}")
                enables = [pin for pin in ("ce_in", "ren_in", "wen_in") if f"{name}.{pin}" in activity]
                macros.append((name, unit, {pin: activity[f"{name}.{pin}"][0] / PERIOD_EDGES for pin in pins},
                               {pin: activity[f"{name}.{pin}"][1] for pin in enables},
                               internal, switching, leakage))
                continue
            row["leakage"] += leakage
            if cell.startswith("ICG") or TREE_NAMES.match(name):
                row["tree"] += internal + switching
            elif REGISTER_CELLS.match(cell):
                row["registers"] += internal + switching
                clock = activity.get(f"{name}.CLK")
                output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
                if clock is None or output is None:
                    sys.exit(f"power_table: no clock or output activity for {name}")
                if clock[0] >= EVERY_CYCLE * PERIOD_EDGES:
                    group = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", name))
                    groups[group][0] += 1
                    groups[group][1] += output[0] <= HOLDING * PERIOD_EDGES / 2
                    groups[group][2] += total
            else:
                row["logic"] += internal + switching

    total = sum(sum(row.values()) for row in table.values())
    if abs(total - reported) > 0.05:
        sys.exit(f"power_table: the table adds up to {total:.2f} mW, the run reports {reported:.2f} mW")
    return reported, table, macros, groups


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: power_table.py SIGNOFF_RUN_DIR [LIMITS.toml]")
    run = sys.argv[1]
    limits = sys.argv[2] if len(sys.argv) == 3 else "signoff/lenc.limits.toml"
    reported, table, macros, groups = read_run(run, limits)
    total = sum(sum(row.values()) for row in table.values())

    # ========================================================================
    # Unit table
    # ========================================================================
    heads = ["Unit"] + [label for _, label in KINDS] + ["Total"]
    rows = []
    for _, unit in UNITS:
        if unit not in table:
            continue
        values = [table[unit][key] for key, _ in KINDS]
        rows.append([unit] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"])
    sums = [sum(table[unit][key] for unit in table) for key, _ in KINDS]
    rows.append(["Total"] + [f"{value:.2f}" for value in sums] + [f"{total:.2f}"])

    print(f"Power in mW at the run's typical corner, from {run}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [heads] + rows:
        print(f"   * - {line[0]}")
        for value in line[1:]:
            print(f"     - {value}")
    print()

    # ========================================================================
    # Registers clocked in every cycle
    # ========================================================================
    clocked = sum(value[0] for value in groups.values())
    holding = sum(value[1] for value in groups.values())
    print(f"Registers with a clock edge in every cycle: {clocked}, of which {holding}")
    print(f"change in at most {HOLDING * 100:.0f}% of cycles. The ten groups of most power:")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Register group")
    print("     - Flops")
    print("     - Holding")
    print("     - Power (mW)")
    for name, (count, hold, power) in sorted(groups.items(), key=lambda item: -item[1][2])[:10]:
        print(f"   * - {name}")
        print(f"     - {count}")
        print(f"     - {hold}")
        print(f"     - {power:.2f}")
    print()

    # ========================================================================
    # Macro table
    # ========================================================================
    print("Macro port activity: the share of cycles with an enable high, and")
    print("the share of cycles with a clock edge at each clock pin")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Macro")
    print("     - Cycles with an enable")
    print("     - Cycles with a clock edge")
    print("     - Clock pin power (mW)")
    for name, _, clocks, enables, internal, _, _ in sorted(macros):
        enable_text = ", ".join(f"{pin} {share * 100:.1f}%" for pin, share in enables.items())
        clock_text = ", ".join(f"{pin} {share * 100:.1f}%" for pin, share in clocks.items())
        print(f"   * - {name}")
        print(f"     - {enable_text}")
        print(f"     - {clock_text}")
        print(f"     - {internal:.2f}")


if __name__ == "__main__":
    main()
