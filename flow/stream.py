import os
import re
import sys
import tkinter

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: stream.py LAYOUT.def LAYOUT.gds")
def_path, gds_path = sys.argv[1:]

settings = tkinter.Tcl()
settings.eval(f"source {os.path.dirname(os.path.abspath(__file__))}/settings.tcl")
design = settings.eval("set ::design")
platform_dir = settings.eval("set ::platform_dir")
lef_files = settings.eval("concat $::tech_lef $::cell_lefs $::macro_lefs").split()
cell_gds = settings.eval("set ::cell_gds").split()
black_boxes = re.compile(settings.eval("set ::gds_black_boxes"))

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are absolute, so the DEF may stand in any folder.
technology = db.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts from the LEF are emptied and the kit's cell layouts read in
# their place. Vias and DEF fill keep their own shapes.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for path in cell_gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(top_index))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")
stream.write(gds_path)
print(f"wrote {gds_path}")
