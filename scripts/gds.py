# GDS stream-out

import os
import re
import sys

import klayout.db as db

def_file, out_file, design = sys.argv[1:4]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read the DEF with every LEF named by its full path
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would
# silently lose its vias, so the list is replaced.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# keep the top and what it uses
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
merged.write(out_file)
print(f"gds: {out_file} written, {errors} cells without layout")
sys.exit(1 if errors else 0)
