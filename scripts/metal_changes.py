#!/usr/bin/env python3
# ============================================================================
# metal_changes.py : cells and nets that a metal-only change touched
# ============================================================================

import argparse
import hashlib
import re
import sys

SPARE_KINDS = ["aoi21_drive", "oa21_drive", "ao21_drive", "aoi21", "oai21", "aoi22", "nand2",
               "nor2", "and2", "ao21", "oa21", "xor2", "or2", "inv", "tie", "flop"]
TIE_CELLS = ("TIELO", "TIEHI")
FILL_CELLS = ("FILLER", "DECAP")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================
def section(text, name, path):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise DefError("%s has no complete %s section" % (path, name))
    return text[start.end():end.start()]


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            if not statement.startswith("-"):
                raise DefError("unparsed statement: %s" % statement[:80])
            yield statement


def read_def(path):
    with open(path) as source:
        text = source.read()

    components = {}
    for statement in statements(section(text, "COMPONENTS", path)):
        match = COMPONENT.match(statement)
        place = PLACEMENT.search(statement)
        if not match or not place:
            raise DefError("%s: unparsed component: %s" % (path, statement[:80]))
        status, x, y, orient = place.groups()
        location = (int(x), int(y)) if x is not None else None
        components[match.group(1)] = (match.group(2), status, location, orient)
    if not components:
        raise DefError("%s holds no component" % path)

    # A net is its connections, then its attributes and wiring after the
    # first '+'. The wiring is kept as a hash of its normalized text.
    nets = {}
    pins = {}
    for statement in statements(section(text, "NETS", path)):
        head, tail = (re.split(r"\s\+", statement, 1) + [""])[:2]
        fields = head.split(None, 2)
        if len(fields) < 2:
            raise DefError("%s: unparsed net: %s" % (path, statement[:80]))
        name = fields[1]
        connections = frozenset(CONNECTION.findall(fields[2] if len(fields) > 2 else ""))
        wiring = hashlib.sha1(" ".join(tail.split()).encode()).hexdigest()
        nets[name] = (connections, wiring)
        for connection in connections:
            pins[connection] = name

    # Supply nets list every cell pin in the order of the database, which
    # changes between sessions, so their pins are compared as a set.
    special = {}
    for statement in statements(section(text, "SPECIALNETS", path)):
        head, tail = (re.split(r"\s\+", statement, 1) + [""])[:2]
        fields = head.split(None, 2)
        connections = sorted(CONNECTION.findall(fields[2] if len(fields) > 2 else ""))
        digest = hashlib.sha1(repr(connections).encode())
        digest.update(" ".join(tail.split()).encode())
        special[fields[1]] = digest.hexdigest()
    return components, nets, pins, special


def spare_cluster(name):
    for kind in SPARE_KINDS:
        suffix = "_" + kind
        if name.startswith("spare_") and name.endswith(suffix) and len(name) > len("spare_") + len(suffix):
            return name[len("spare_"):-len(suffix)]
    return None


def is_fill(master):
    return master.startswith(FILL_CELLS)


# ============================================================================
# Comparison
# ============================================================================
def compare(before_path, after_path):
    before_cells, before_nets, before_pins, before_special = read_def(before_path)
    after_cells, after_nets, after_pins, after_special = read_def(after_path)
    failures = 0
    verdicts = []
    lines = []

    def verdict(name, passed, text):
        nonlocal failures
        verdicts.append("%-6s %-8s %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            failures += 1

    # Instances
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    changes = []
    status_changes = []
    for name in sorted(set(before_cells) & set(after_cells)):
        master, status, location, orient = before_cells[name]
        new_master, new_status, new_location, new_orient = after_cells[name]
        if master != new_master:
            changes.append((name, "master", master, new_master))
        if location != new_location:
            changes.append((name, "moved", location, new_location))
        if orient != new_orient:
            changes.append((name, "flipped", orient, new_orient))
        if status != new_status:
            status_changes.append((name, status, new_status))

    fill_names = {name for name, cell in before_cells.items() if is_fill(cell[0])} | \
                 {name for name, cell in after_cells.items() if is_fill(cell[0])}
    fill_faults = [name for name in added + removed if name in fill_names] + \
                  [change[0] for change in changes if change[0] in fill_names]
    cell_faults = [(name, "added", "-", after_cells[name][0]) for name in added if name not in fill_names] + \
                  [(name, "removed", before_cells[name][0], "-") for name in removed if name not in fill_names] + \
                  [change for change in changes if change[0] not in fill_names]
    logic = len([name for name in before_cells if name not in fill_names])
    verdict("cells", not cell_faults,
            "%d of %d cells added, removed, moved, flipped or changed" % (len(cell_faults), logic))
    verdict("fill", not fill_faults,
            "%d of %d fill and decap cells differ" % (len(fill_faults), len(fill_names)))

    # Pins that changed net, by instance
    touched = {}
    for connection in set(before_pins) | set(after_pins):
        old = before_pins.get(connection, "-")
        new = after_pins.get(connection, "-")
        if old != new:
            touched.setdefault(connection[0], []).append(connection[1])

    pin_names = {}
    for pins in (before_pins, after_pins):
        for instance, pin in pins:
            if instance in touched:
                pin_names.setdefault(instance, set()).add(pin)

    def pin_table(instance):
        return [(pin, before_pins.get((instance, pin), "-"), after_pins.get((instance, pin), "-"))
                for pin in sorted(pin_names[instance])]

    tie_nets = set()
    for (instance, pin), net in after_pins.items():
        cell = after_cells.get(instance)
        if cell and cell[0].startswith(TIE_CELLS):
            tie_nets.add(net)

    spares = []
    tied = []
    others = []
    for instance in sorted(touched):
        if instance == "PIN":
            others.append((instance, "port", [(pin, before_pins.get((instance, pin), "-"),
                                                after_pins.get((instance, pin), "-"))
                                               for pin in sorted(touched[instance])]))
            continue
        master = after_cells.get(instance, before_cells.get(instance, ("?",)))[0]
        cluster = spare_cluster(instance)
        if cluster is not None:
            spares.append((instance, master, cluster, pin_table(instance)))
            continue
        now_tied = [(pin, before_pins.get((instance, pin), "-"), after_pins[(instance, pin)])
                    for pin in sorted(touched[instance])
                    if after_pins.get((instance, pin)) in tie_nets and before_pins.get((instance, pin)) not in tie_nets]
        if now_tied:
            tied.append((instance, master, now_tied))
        else:
            others.append((instance, master, [(pin, before_pins.get((instance, pin), "-"),
                                                after_pins.get((instance, pin), "-"))
                                               for pin in sorted(touched[instance])]))

    # Nets
    rerouted = []
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name)
        new = after_nets.get(name)
        if old == new:
            continue
        if old is None:
            rerouted.append((name, "new", 0, len(new[0])))
        elif new is None:
            rerouted.append((name, "gone", len(old[0]), 0))
        elif old[0] != new[0]:
            rerouted.append((name, "reconnected", len(old[0]), len(new[0])))
        else:
            rerouted.append((name, "rewired", len(old[0]), len(new[0])))
    special = sorted(name for name in set(before_special) | set(after_special)
                     if before_special.get(name) != after_special.get(name))

    verdicts.append("%-6s %-8s %d spare cells used, %d cells taken out of the logic, %d other cells reconnected"
                 % ("INFO", "changes", len(spares), len(tied), len(others)))
    verdicts.append("%-6s %-8s %d of %d nets re-routed or reconnected, %d special nets differ, %d placement statuses changed"
                 % ("INFO", "nets", len(rerouted), len(before_nets), len(special), len(status_changes)))

    # Tables
    def table(title, header, rows, layout):
        if lines:
            lines.append("")
        lines.append(title)
        lines.append("")
        lines.append(layout % header)
        for row in rows:
            lines.append(layout % row)
        if not rows:
            lines.append("(none)")

    def location(value):
        return "(%d %d)" % value if isinstance(value, tuple) else str(value)

    table("Cells added, removed, moved, flipped or changed",
          ("cell", "change", "before", "after"),
          [(name, change, location(old), location(new)) for name, change, old, new in cell_faults],
          "%-40s %-8s %-22s %s")
    if fill_faults:
        table("Fill cells that differ", ("cell",), [(name,) for name in sorted(fill_faults)], "%s")

    spare_rows = []
    for instance, master, cluster, pins in spares:
        for index, (pin, old, new) in enumerate(pins):
            first = index == 0
            spare_rows.append((instance if first else "", master if first else "", cluster if first else "",
                               pin, old, new))
    table("Spare cells used, with the net on each pin",
          ("cell", "master", "cluster", "pin", "before", "after"), spare_rows,
          "%-26s %-22s %-10s %-4s %-36s %s")

    tied_rows = []
    for instance, master, pins in tied:
        for index, (pin, old, new) in enumerate(pins):
            tied_rows.append((instance if index == 0 else "", master if index == 0 else "", pin, old, new))
    table("Cells taken out of the logic, with the pins now tied",
          ("cell", "master", "pin", "before", "after"), tied_rows, "%-50s %-22s %-4s %-36s %s")

    other_rows = []
    for instance, master, pins in others:
        for index, (pin, old, new) in enumerate(pins):
            other_rows.append((instance if index == 0 else "", master if index == 0 else "", pin, old, new))
    table("Other cells with pins on another net",
          ("cell", "master", "pin", "before", "after"), other_rows, "%-50s %-22s %-4s %-36s %s")

    table("Nets re-routed or reconnected",
          ("net", "change", "pins before", "pins after"), rerouted, "%-50s %-12s %11s %10s")
    if special:
        table("Special nets that differ", ("net",), [(name,) for name in special], "%s")
    if status_changes:
        table("Placement status changed", ("cell", "before", "after"), status_changes, "%-40s %-8s %s")
    # Verdicts close the listing, where a failed run's tail shows them
    return failures, lines + [""] + verdicts


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="List what a metal-only change did to the ECO layout.")
    parser.add_argument("--before", required=True, help="routed DEF of the ECO revision")
    parser.add_argument("--after", required=True, help="routed DEF of the metal-only revision")
    arguments = parser.parse_args()

    try:
        failures, lines = compare(arguments.before, arguments.after)
    except (DefError, OSError) as error:
        print("metal_changes: %s" % error)
        return 1
    print("\n".join(lines))
    print("")
    if failures:
        print("metal_changes: %d checks failed on %s against %s" % (failures, arguments.after, arguments.before))
        return 1
    print("metal_changes: cells and fill kept on %s against %s" % (arguments.after, arguments.before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
