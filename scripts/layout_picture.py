#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : placed layout shaded by unit, for the README
# ============================================================================

import argparse
import gzip
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import assign_units, read_netlist

# ============================================================================
# Groups and colours
# ============================================================================
GROUPS = [
    ("parity engine",            "#d62728", ["parity engine"]),
    ("parser",                   "#ff7f0e", ["parser"]),
    ("lanes and bank slices",    "#1f77b4", ["bank slices", "lanes without slices", "stream outputs"]),
    ("descriptor and registers", "#2ca02c", ["descriptor unit", "AXI registers", "halves and resets"]),
    ("ingress and codeword buffer", "#9467bd", ["ingress", "codeword buffer"]),
    ("pass-through",             "#e6b800", ["pass-through"]),
]
OTHER_COLOUR  = "#9a9a9a"
MACRO_COLOUR  = "#c8c8c8"
TEXT_COLOUR   = "#000000"
OUTLINE       = "#000000"

# Physical cells are not drawn.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

BANK_NAME = re.compile(r"g_stream\[(\d)\]\.u_lane\.g_slice\[(\d)\]")
SPARE_NAME = re.compile(r"^spare_(.+)_(inv|nand2|nor2|and2|or2|aoi21|oai21|ao21|oa21|aoi22|xor2|tie|flop|"
                        r"oa21_drive|ao21_drive|aoi21_drive)$")
SPARE_COLOUR  = "#000000"
SPARE_MARK    = 4.0
BUFFER_NAME = re.compile(r"u_cwbuf\..*u_macro_(low|high)$")
# The clock gate of each macro clock pin, marked by a filled square
GATE_NAME = re.compile(r"(u_bank\.u_gate_macro|u_sram\.u_gate_(read|write)_(low|high))\.u_icg$")
GATE_COLOUR   = "#ff00ff"
GATE_MARK     = 2.5

# Lengths in um
TEXT_HEIGHT   = 5.0
LEGEND_ROW    = 9.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def def_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        re.M)
    components = []
    for name, master, x, y, orient in placed.findall(section):
        components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    if not components:
        sys.exit(f"layout_picture: no placed component in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, drives, loads = read_netlist(args.netlist, args.lib)
    unit = assign_units(masters, drives, loads)
    group_of_unit = {member: index for index, (_, _, members) in enumerate(GROUPS) for member in members}
    sizes = lef_sizes(args.lef)
    die, components = def_components(args.def_file)

    # ========================================================================
    # Layout
    # ========================================================================
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    group_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    other_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)
    outline_layer = layout.layer(23, 0)
    spare_layer = layout.layer(24, 0)
    gate_layer = layout.layer(25, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    generator = db.TextGenerator.default_generator()

    def text(string, x, y, height, anchor="centre"):
        region = generator.text(string, layout.dbu, height)
        bounds = region.bbox()
        if anchor == "centre":
            dx = x / layout.dbu - bounds.center().x
        else:
            dx = x / layout.dbu - bounds.left
        dy = y / layout.dbu - bounds.center().y
        top.shapes(text_layer).insert(region.moved(round(dx), round(dy)))

    missing = set()
    drawn = 0
    clusters = {}
    gates = []
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        spare = SPARE_NAME.match(name)
        if spare:
            clusters.setdefault(spare.group(1), []).append(shape)
        if GATE_NAME.search(name):
            gates.append(shape.center())
        bank = BANK_NAME.search(name)
        buffer = BUFFER_NAME.search(name)
        if master.startswith("fakeram") and bank:
            top.shapes(macro_layer).insert(shape)
            stream, subblock = bank.groups()
            text(f"S{stream}", x + width / 2, y + height / 2 + 0.8 * TEXT_HEIGHT, TEXT_HEIGHT)
            text(f"SB{subblock}", x + width / 2, y + height / 2 - 0.8 * TEXT_HEIGHT, TEXT_HEIGHT)
        elif master.startswith("fakeregfile") and buffer:
            top.shapes(macro_layer).insert(shape)
            text("CW", x + width / 2, y + height / 2 + 0.7 * TEXT_HEIGHT, 0.8 * TEXT_HEIGHT)
            text(buffer.group(1)[:2], x + width / 2, y + height / 2 - 0.7 * TEXT_HEIGHT, 0.8 * TEXT_HEIGHT)
        else:
            group = group_of_unit.get(unit.get(name))
            top.shapes(other_layer if group is None else group_layers[group]).insert(shape)
        drawn += 1
    if missing:
        sys.exit(f"layout_picture: no LEF size for {' '.join(sorted(missing))}")

    # Each spare-cell cluster is marked by a square frame around its cells.
    for shapes in clusters.values():
        centre_x = sum(shape.center().x for shape in shapes) / len(shapes)
        centre_y = sum(shape.center().y for shape in shapes) / len(shapes)
        corners = [(centre_x - SPARE_MARK, centre_y - SPARE_MARK), (centre_x + SPARE_MARK, centre_y - SPARE_MARK),
                   (centre_x + SPARE_MARK, centre_y + SPARE_MARK), (centre_x - SPARE_MARK, centre_y + SPARE_MARK),
                   (centre_x - SPARE_MARK, centre_y - SPARE_MARK)]
        top.shapes(spare_layer).insert(db.DPath([db.DPoint(*corner) for corner in corners], 0.8))

    # Each macro clock gate is marked by a filled square over its cell.
    for centre in gates:
        top.shapes(gate_layer).insert(box(centre.x - GATE_MARK, centre.y - GATE_MARK,
                                          centre.x + GATE_MARK, centre.y + GATE_MARK))

    die_x0, die_y0, die_x1, die_y1 = die
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die_x0, die_y0), db.DPoint(die_x1, die_y0),
                                              db.DPoint(die_x1, die_y1), db.DPoint(die_x0, die_y1),
                                              db.DPoint(die_x0, die_y0)], 0.6))

    # ========================================================================
    # Legend
    # ========================================================================
    entries = [(label, group_layers[index]) for index, (label, _, _) in enumerate(GROUPS)]
    entries += [("clock tree and other", other_layer), ("CW: codeword buffer", macro_layer),
                ("S0 SB1: stream 0, subblock 1", macro_layer)]
    if clusters:
        entries.append((f"spare-cell cluster ({len(clusters)})", spare_layer))
    if gates:
        entries.append((f"macro clock gate ({len(gates)})", gate_layer))
    columns = 3
    column_width = (die_x1 - die_x0) / columns
    for index, (label, layer) in enumerate(entries):
        row, column = divmod(index, columns)
        x = die_x0 + column * column_width
        y = die_y0 - 8.0 - row * LEGEND_ROW
        top.shapes(layer).insert(box(x, y - 2.5, x + 5.0, y + 2.5))
        text(label, x + 7.0, y, 0.9 * TEXT_HEIGHT, anchor="left")

    # ========================================================================
    # Picture
    # ========================================================================
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(layer, colour, frame, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    for layer, (_, colour, _) in zip(group_layers, GROUPS):
        style(layer, colour, colour)
    style(other_layer, OTHER_COLOUR, OTHER_COLOUR)
    style(macro_layer, MACRO_COLOUR, OUTLINE, 1)
    style(outline_layer, OUTLINE, OUTLINE)
    style(spare_layer, SPARE_COLOUR, SPARE_COLOUR)
    style(gate_layer, GATE_COLOUR, GATE_COLOUR)
    style(text_layer, TEXT_COLOUR, TEXT_COLOUR)

    margin = 3.0
    legend_height = 7.0 + LEGEND_ROW * ((len(entries) + columns - 1) // columns)
    area = db.DBox(die_x0 - margin, die_y0 - legend_height, die_x1 + margin, die_y1 + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print(f"layout_picture: {drawn} instances drawn into {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
