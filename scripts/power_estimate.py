#!/usr/bin/env python3
# ============================================================================
# power_estimate.py : power at TT with every tone reader at its full rate
# ============================================================================
# The sign-off measures power on the testbench's workload alone. This
# script estimates it for a second case, fullrate (model/make_cases.py),
# whose tones of four bits make each stream's tone reader read a tone in
# every cycle. It starts from the sign-off's instance power of the
# workload and scales each part by what an RTL simulation of both cases
# shows:
#   - macro clock pins (the macros' internal power): by the ratio of the
#     share of cycles with an edge at each pin, from the macro clock gate
#     monitor (tb/lenc_gate_monitor.sv) in both runs;
#   - macro pin switching: by the same ratio; macro leakage unchanged;
#   - registers of a unit: by the ratio of the unit's RTL bit toggles per
#     cycle in the two VCD dumps; logic, which synthesis flattens into the
#     top level, by the ratio over the whole design. Register power holds
#     the clock pins' share, which does not grow with the data, so this
#     overstates the registers;
#   - clock tree and gates, cell leakage and the macros' fixed share:
#     unchanged.
# Each run folder holds the monitor's log (monitor.log) and the VCD dump
# of the run (activity.vcd). The workload run must pass; the full-rate
# run may fail only the bench's two throughput bars, which are set for
# tones of 12 bits. Anything else, a missing pin or an empty dump fails.
#
#   python3 scripts/power_estimate.py --run build/signoff/lenc \
#       --limits signoff/lenc.limits.toml --workload DIR --fullrate DIR

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_table import KINDS, UNITS, read_run  # noqa: E402

DUT_SCOPE = "lenc_gate_monitor.tb.dut"

# Monitor pin names and the macro instance and pin of each
BANK_PIN = re.compile(r"g_stream\[(\d)\]\.g_bank\[(\d)\]\.bank_clk$")
BUFFER_PINS = {
    "low_rclk": ("u_cwbuf.u_sram.u_macro_low", "rclk"),
    "low_wclk": ("u_cwbuf.u_sram.u_macro_low", "wclk"),
    "high_rclk": ("u_cwbuf.u_sram.u_macro_high", "rclk"),
    "high_wclk": ("u_cwbuf.u_sram.u_macro_high", "wclk"),
}
MACRO_PINS = 20

MONITOR_LINE = re.compile(r"^MONITOR (\S+): lenc_gate_monitor\.(\S+) has an edge in (\d+) of (\d+) cycles")
MONITOR_PASS = re.compile(r"^MONITOR \S+: every macro clock edge in a cycle with its enable")
# The bench's throughput bars, the only failures allowed in the full-rate run
RATE_FAILURES = (
    re.compile(r"^BENCH FAIL workload cycle \d+: worst code gives [\d.]+ coded bits per cycle, at least 16 required$"),
    re.compile(r"^BENCH FAIL workload cycle \d+: 16 users give [\d.]+ coded bits per cycle, at least 14 required$"),
    re.compile(r"^BENCH FAIL workload: \d+ failures$"),
)
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


class EstimateError(Exception):
    pass


# ============================================================================
# Monitor log
# ============================================================================
def read_monitor(path, rate_failures_allowed):
    """Edge shares of the 20 macro clock pins {(instance, pin): share},
    the run's cycles and its figures."""
    text = Path(path).read_text()
    lines = text.splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if rate_failures_allowed:
        other = [line for line in failures if not any(p.match(line) for p in RATE_FAILURES)]
        if other:
            raise EstimateError(f"{path}: failures beyond the throughput bars: {other[:3]}")
    else:
        if failures:
            raise EstimateError(f"{path}: the run failed: {failures[:3]}")
        if not any(line.startswith("BENCH PASS") for line in lines):
            raise EstimateError(f"{path}: no BENCH PASS line")
    if not any(MONITOR_PASS.match(line) for line in lines):
        raise EstimateError(f"{path}: the gate monitor did not pass")

    shares = {}
    cycles = set()
    for line in lines:
        match = MONITOR_LINE.match(line)
        if not match:
            continue
        name, edges, count = match.group(2), int(match.group(3)), int(match.group(4))
        bank = BANK_PIN.match(name)
        if bank:
            key = (f"g_stream[{bank.group(1)}].u_lane.g_slice[{bank.group(2)}].u_slice.u_bank.u_macro", "clk")
        elif name in BUFFER_PINS:
            key = BUFFER_PINS[name]
        else:
            raise EstimateError(f"{path}: unknown macro clock pin {name}")
        if key in shares:
            raise EstimateError(f"{path}: pin {name} reported twice")
        if count == 0:
            raise EstimateError(f"{path}: no cycles counted")
        shares[key] = edges / count
        cycles.add(count)
    if len(shares) != MACRO_PINS:
        raise EstimateError(f"{path}: {len(shares)} of {MACRO_PINS} macro clock pins reported")
    if len(cycles) != 1:
        raise EstimateError(f"{path}: the pins count different cycles {sorted(cycles)}")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    return shares, cycles.pop(), figures


# ============================================================================
# VCD toggles
# ============================================================================
def unit_label(path):
    for pattern, label in UNITS:
        if re.match(pattern, path):
            return label
    raise EstimateError(f"no unit for {path}")


def read_toggles(path):
    """Bit toggles (0 to 1 or 1 to 0) of the design's signals in a VCD
    dump, by unit {unit: toggles} and over the design, each signal once."""
    units_of = defaultdict(set)     # identifier -> units it appears in
    widths = {}
    scope = []
    toggles = defaultdict(int)      # identifier -> toggles
    last = {}
    prefix = DUT_SCOPE.split(".")
    in_header = True
    with open(path, "r", errors="replace") as handle:
        for line in handle:
            if in_header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    if not scope:
                        raise EstimateError(f"{path}: unbalanced $upscope")
                    scope.pop()
                elif words[0] == "$var":
                    if len(words) < 6:
                        raise EstimateError(f"{path}: unparsed line {line.strip()!r}")
                    if words[1] in ("parameter", "event", "real", "realtime", "string"):
                        continue
                    if scope[:len(prefix)] != prefix:
                        continue
                    relative = ".".join(scope[len(prefix):] + [words[4]])
                    units_of[words[3]].add(unit_label(relative))
                    widths[words[3]] = int(words[2])
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            kind = line[0] if line else ""
            if kind == "#" or kind == "$" or kind == "\n":
                continue
            if kind in "bB":
                value, ident = line[1:].split()
            elif kind in "01xXzZ":
                value, ident = line[0], line[1:].strip()
            elif kind in "rR":
                continue
            else:
                raise EstimateError(f"{path}: unparsed line {line.strip()!r}")
            if ident not in widths:
                continue
            if "x" in value or "z" in value or "X" in value or "Z" in value:
                last[ident] = None
                continue
            number = int(value, 2)
            before = last.get(ident)
            if before is not None:
                toggles[ident] += bin(before ^ number).count("1")
            last[ident] = number
    if in_header:
        raise EstimateError(f"{path}: no $enddefinitions")
    if not widths:
        raise EstimateError(f"{path}: no signal under {DUT_SCOPE}")
    by_unit = defaultdict(int)
    for ident, units in units_of.items():
        for unit in units:
            by_unit[unit] += toggles[ident]
    total = sum(toggles.values())
    if total == 0:
        raise EstimateError(f"{path}: no toggles under {DUT_SCOPE}")
    return by_unit, total, len(widths)


# ============================================================================
# Estimate
# ============================================================================
def estimate(args):
    reported, table, macros, _ = read_run(args.run, args.limits)
    base_shares, base_cycles, base_figures = read_monitor(Path(args.workload) / "monitor.log", False)
    full_shares, full_cycles, full_figures = read_monitor(Path(args.fullrate) / "monitor.log", True)
    base_toggles, base_total, base_signals = read_toggles(Path(args.workload) / "activity.vcd")
    full_toggles, full_total, full_signals = read_toggles(Path(args.fullrate) / "activity.vcd")
    if base_signals != full_signals:
        raise EstimateError(f"the dumps hold {base_signals} and {full_signals} signals")

    # Macro parts, macro by macro
    after = defaultdict(lambda: defaultdict(float))
    for unit in table:
        for kind, _ in KINDS:
            after[unit][kind] = table[unit][kind]
    macro_rows = []
    for name, unit, _, _, internal, switching, _ in macros:
        pins = [key for key in base_shares if key[0] == name]
        if not pins:
            raise EstimateError(f"no monitored clock pin of {name}")
        before = sum(base_shares[key] for key in pins)
        now = sum(full_shares[key] for key in pins)
        if before <= 0:
            raise EstimateError(f"{name} has no clock edge in the workload run")
        ratio = now / before
        after[unit]["macro_clock"] += internal * (ratio - 1)
        after[unit]["macro_other"] += switching * (ratio - 1)
        macro_rows.append((name, [(pin, base_shares[(name, pin)], full_shares[(name, pin)]) for _, pin in pins],
                           internal, internal * ratio))
    if len(macro_rows) != len(macros) or sum(len(row[1]) for row in macro_rows) != MACRO_PINS:
        raise EstimateError("the sign-off run's macros and the monitored pins differ")

    # Registers by unit, logic over the design
    unit_ratio = {}
    for unit in table:
        if base_toggles.get(unit, 0) == 0:
            unit_ratio[unit] = None
            continue
        unit_ratio[unit] = (full_toggles.get(unit, 0) / full_cycles) / (base_toggles[unit] / base_cycles)
    total_ratio = (full_total / full_cycles) / (base_total / base_cycles)
    for unit in table:
        ratio = unit_ratio[unit] if unit_ratio[unit] is not None else total_ratio
        after[unit]["registers"] = table[unit]["registers"] * ratio
        after[unit]["logic"] = table[unit]["logic"] * total_ratio

    return {
        "reported": reported, "table": table, "after": after, "macro_rows": macro_rows,
        "unit_ratio": unit_ratio, "total_ratio": total_ratio,
        "cycles": (base_cycles, full_cycles), "figures": (base_figures, full_figures),
    }


def print_report(result, args):
    table, after = result["table"], result["after"]
    before_total = sum(sum(row.values()) for row in table.values())
    after_total = sum(sum(after[unit][kind] for kind, _ in KINDS) for unit in after)
    base_cycles, full_cycles = result["cycles"]
    base_figures, full_figures = result["figures"]

    print(f"Power estimate in mW at TT: the sign-off's instance power of the workload")
    print(f"({args.run}) scaled to the full-rate case by RTL activity.")
    print(f"Workload run: {base_cycles} cycles, {base_figures.get('worst_code_bits_per_cycle', '?')} and "
          f"{base_figures.get('ofdma_bits_per_cycle', '?')} coded bits per cycle (one user, 16 users).")
    print(f"Full-rate run: {full_cycles} cycles, {full_figures.get('worst_code_bits_per_cycle', '?')} and "
          f"{full_figures.get('ofdma_bits_per_cycle', '?')} coded bits per cycle.")
    print()
    print(".. list-table:: Power by kind, workload (sign-off) and full rate (estimate)")
    print("   :header-rows: 1")
    print()
    print("   * - Kind")
    print("     - Workload")
    print("     - Full rate")
    for kind, label in KINDS:
        print(f"   * - {label}")
        print(f"     - {sum(table[unit][kind] for unit in table):.2f}")
        print(f"     - {sum(after[unit][kind] for unit in after):.2f}")
    print("   * - Total")
    print(f"     - {before_total:.2f}")
    print(f"     - {after_total:.2f}")
    print()
    print(".. list-table:: RTL bit toggles per cycle, full rate against workload")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    print("     - Ratio")
    for _, unit in UNITS:
        if unit in result["unit_ratio"]:
            ratio = result["unit_ratio"][unit]
            print(f"   * - {unit}")
            print(f"     - {'none toggles in the workload' if ratio is None else f'{ratio:.2f}'}")
    print("   * - Whole design (used for logic)")
    print(f"     - {result['total_ratio']:.2f}")
    print()
    print(".. list-table:: Macro clock pins: share of cycles with an edge and internal power")
    print("   :header-rows: 1")
    print()
    print("   * - Macro")
    print("     - Workload")
    print("     - Full rate")
    print("     - Workload (mW)")
    print("     - Full rate (mW)")
    for name, pins, power_before, power_after in sorted(result["macro_rows"]):
        print(f"   * - {name}")
        print(f"     - {', '.join(f'{pin} {100 * before:.1f}%' for pin, before, _ in pins)}")
        print(f"     - {', '.join(f'{pin} {100 * now:.1f}%' for pin, _, now in pins)}")
        print(f"     - {power_before:.3f}")
        print(f"     - {power_after:.3f}")
    print()
    print(f"power_estimate: workload {before_total:.2f} mW (sign-off {result['reported']:.2f} mW), "
          f"full rate {after_total:.2f} mW")


def main():
    parser = argparse.ArgumentParser(description="power at TT with every tone reader at its full rate")
    parser.add_argument("--run", required=True, help="sign-off run folder of the base, such as build/signoff/lenc")
    parser.add_argument("--limits", default="signoff/lenc.limits.toml")
    parser.add_argument("--workload", required=True, help="folder of the workload run's monitor.log and activity.vcd")
    parser.add_argument("--fullrate", required=True, help="folder of the full-rate run's monitor.log and activity.vcd")
    args = parser.parse_args()
    for folder in (args.run, args.workload, args.fullrate):
        if not Path(folder).is_dir():
            print(f"power_estimate: FAIL, no folder {folder}")
            return 1
    try:
        result = estimate(args)
    except (EstimateError, OSError, ValueError, KeyError) as error:
        print(f"power_estimate: FAIL, {error}")
        return 1
    print_report(result, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
