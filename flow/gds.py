# GDS merge of a routed level

import os
import re
import sys

import pya

design = globals()["design"]
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
# KLayout takes relative LEF paths from the DEF's folder, so give it absolute ones; a relative path
# that it misses leaves an empty macro of no size, which places mirrored blocks wrongly
lefdef.lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
missing = [path for path in lefdef.lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: no LEF file {missing[0]}")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
print(f"gds: reading {globals()['def']} with {len(lefdef.lef_files)} LEF files")

# Read the routed DEF; cells stay empty until their layouts are merged in
layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)

# Merge the cell layouts, each replacing the empty cell of its name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in globals()["gds_files"].split():
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Keep the design's own tree and nothing else
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the DEF")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Fail on a cell that still has no layout, unless it may stay empty
allow_empty = re.compile(globals()["allow_empty"])
empty = []
for cell_index in [top.cell_index()] + list(top.called_cells()):
    cell = layout.cell(cell_index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")

layout.write(globals()["out"])
print(f"gds: wrote {globals()['out']} with {len(list(top.called_cells()))} cells below {design}")
