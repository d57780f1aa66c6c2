#!/usr/bin/env python3
"""Draws the gcell edges that global routing left over the routing reserve, over the die and its
macros, as a PNG. Usage: congestion_picture.py DEF SRAM_LEF... -- REPORT PNG"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

args = sys.argv[1:]
split = args.index("--")
def_path, lef_paths = args[0], args[1:split]
report_path, png_path = args[split + 1:split + 3]

sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
if not sizes:
    sys.exit("no macro sizes in the LEF files")

die = None
macros = []
units = 1000.0
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] == "-" and len(words) > 2 and words[2] in sizes:
            x, y = (float(value) / units for value in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
            width, height = sizes[words[2]]
            if words[-2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((words[1], x, y, width, height))
        elif words[0] == "END" and words[1] == "COMPONENTS":
            break
if die is None or not macros:
    sys.exit(f"{def_path}: no die area or no macros")

edges = []
text = open(report_path).read()
for block in text.split("violation type:")[1:]:
    # the router's own count of tracks over the reserve; usage against capacity can read lower
    # where the count comes from a single layer
    over = re.search(r"congestion:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not over or not box or int(over.group(1)) < 1:
        sys.exit(f"{report_path}: unparsed entry: {block[:80]!r}")
    over = int(over.group(1))
    edges.append(([float(value) for value in box.groups()], over))

# die, macros and one layer per overflow level
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(3)]
outline = db.Region(db.Box(db.DBox(*die).to_itype(layout.dbu)))
inner = db.Region(db.Box(db.DBox(die[0] + 3, die[1] + 3, die[2] - 3, die[3] - 3).to_itype(layout.dbu)))
top.shapes(die_layer).insert(outline - inner)
for name, x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    top.shapes(macro_layer).insert(db.DText(name, db.DTrans(x + 10, y + height / 2)))
for (x1, y1, x2, y2), over in edges:
    # gcells are about 7 um, so each is drawn with a 10 um margin to stay visible
    top.shapes(levels[min(over, 3) - 1]).insert(db.DBox(x1 - 10, y1 - 10, x2 + 10, y2 + 10))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for layer_index, frame, fill in [(die_layer, "#000000", "#000000"), (macro_layer, "#606060", "#d0d0d0"),
                                 (levels[0], "#e0a000", "#e0a000"), (levels[1], "#e06000", "#e06000"),
                                 (levels[2], "#c00000", "#c00000")]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_path, 600, int(600 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"{len(edges)} edges, {sum(over for _, over in edges)} tracks over the reserve, {len(macros)} macros")
