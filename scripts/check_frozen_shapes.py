#!/usr/bin/env python3
# ============================================================================
# check_frozen_shapes.py : macros and supply shapes of two DEFs compared
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s")


# ============================================================================
# DEF
# ============================================================================
def statements(lines):
    # Whole statements of a section, from '-' to ';'
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("-") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
        if stripped.endswith(";") and text:
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def read_def(path, masters):
    sections = {"COMPONENTS": [], "SPECIALNETS": [], "VIAS": []}
    die = None
    current = None
    with open(path) as source:
        for line in source:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current:
                if head == "END" and line.split()[1:2] == [current]:
                    current = None
                elif current != "COMPONENTS" or any(master in line for master in masters) or \
                        not line.lstrip().startswith("-"):
                    sections[current].append(line)
                continue
            if head in sections:
                current = head
            elif head == "DIEAREA":
                die = " ".join(line.split())

    macros = {}
    for statement in statements(sections["COMPONENTS"]):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in masters:
            continue
        place = re.search(r"\+\s*(FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        macros[fields[1]] = (fields[2],) + (place.groups() if place else ("UNPLACED",))

    supplies = {}
    for statement in statements(sections["SPECIALNETS"]):
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        parts = WIRING.split(statement.rstrip(";"))
        marks = WIRING.findall(statement)
        shapes = collections.Counter()
        kind = None
        for mark, part in zip(marks, parts[1:]):
            if mark.split()[0] != "NEW":
                kind = " ".join(mark.split()[1:])
            shapes[" ".join([kind] + part.split())] += 1
        supplies[name] = (" ".join(parts[0].split()), shapes)

    vias = {}
    for statement in statements(sections["VIAS"]):
        if statement.startswith("-"):
            vias[statement.split()[1]] = statement
    return die, macros, supplies, vias


# ============================================================================
# Comparison
# ============================================================================
def verdict(name, faults, passed_text):
    if faults:
        print(f"FAIL   {name:<8} {len(faults)} differences, first: {faults[0]}")
    else:
        print(f"PASS   {name:<8} {passed_text}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="macros and supply shapes of an ECO DEF against its base")
    parser.add_argument("--base", type=pathlib.Path, required=True, help="DEF the change started from")
    parser.add_argument("--eco", type=pathlib.Path, required=True, help="DEF after the change")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros")
    args = parser.parse_args()

    for path in (args.base, args.eco):
        if not path.is_file():
            print(f"FAIL   input    {path} is missing")
            return 1
    base = read_def(args.base, set(args.macros))
    eco = read_def(args.eco, set(args.macros))
    passed = True

    # Die
    faults = [] if base[0] == eco[0] and base[0] else [f"die '{base[0]}' became '{eco[0]}'"]
    passed &= verdict("die", faults, base[0] or "")

    # Macros
    faults = []
    for name, place in sorted(base[1].items()):
        if name not in eco[1]:
            faults.append(f"{name} is gone")
        elif eco[1][name] != place:
            faults.append(f"{name} {' '.join(place)} became {' '.join(eco[1][name])}")
    faults += [f"{name} is new" for name in sorted(set(eco[1]) - set(base[1]))]
    if not base[1]:
        faults.append(f"no macro of {', '.join(args.macros)} in {args.base}")
    passed &= verdict("macros", faults, f"{len(base[1])} macros in the same place and orientation")

    # Supply nets and the vias that their shapes use
    faults = []
    used = set()
    for name, (header, shapes) in sorted(base[2].items()):
        if name not in eco[2]:
            faults.append(f"supply net {name} is gone")
            continue
        eco_header, eco_shapes = eco[2][name]
        if eco_header != header:
            faults.append(f"{name} is declared '{eco_header}', was '{header}'")
        lost = shapes - eco_shapes
        added = eco_shapes - shapes
        for shape in list(lost)[:3]:
            faults.append(f"{name} lost '{shape}'")
        for shape in list(added)[:3]:
            faults.append(f"{name} gained '{shape}'")
        if lost or added:
            faults.append(f"{name}: {sum(lost.values())} shapes lost, {sum(added.values())} gained")
        used |= {word for shape in shapes for word in shape.split()}
    faults += [f"supply net {name} is new" for name in sorted(set(eco[2]) - set(base[2]))]
    for via in sorted(used & set(base[3])):
        if eco[3].get(via) != base[3][via]:
            faults.append(f"via {via} is defined otherwise")
    count = sum(sum(shapes.values()) for _, shapes in base[2].values())
    if not count:
        faults.append(f"no supply shapes in {args.base}")
    passed &= verdict("supply", faults, f"{count} shapes of {', '.join(sorted(base[2]))} unchanged")

    print(f"frozen shapes: {'PASS' if passed else 'FAIL'}, {args.eco} against {args.base}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
