#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the standard cells of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Taps, fill and decap cells carry no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.M)


def count_flavors(text):
    counts = collections.Counter()
    for match in INSTANCE.finditer(text):
        if PHYSICAL.match(match.group(1)):
            continue
        counts[FLAVORS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist's standard cells")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as source:
        counts = count_flavors(source.read())
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL   vt  no standard cells found in {args.netlist}")
        return 1

    for flavor in FLAVORS.values():
        print(f"       {flavor:<5} {counts[flavor]:>7} cells  {100.0 * counts[flavor] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL':<6} vt  SLVT {share:.1f}% of {total} cells, limit {args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
