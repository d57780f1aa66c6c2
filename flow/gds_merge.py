import sys
import klayout.db as db

# the layer map and options come from the platform's technology file; the LEF files are named here
# because the file names them relative to the DEF's folder
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = db.Layout()
for path in gds_files.split():
    library.read(path)

# each cell and macro takes its drawn layout; the vias that the DEF defines stay as read
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.startswith("sky130_"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("no layout for", " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("wrote", gds_file, "with", layout.cells(), "cells")
