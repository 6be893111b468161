#!/usr/bin/env python3
# Write a GDS whose top cell holds one instance of a kit cell, copied from the kit's cell GDS, so that the
# whole-die DRC can be run on the cell alone (make drc-cells)

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="one kit cell in a GDS of its own")
parser.add_argument("--kit-gds", required=True, nargs="+", help="the kit's cell GDS files")
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in args.kit_gds:
    kit = db.Layout()
    kit.read(path)
    cell = kit.cell(args.cell)
    if cell is not None:
        break
else:
    sys.exit(f"drc_cell_gds: no cell {args.cell} in {' '.join(args.kit_gds)}")

layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("CELL_ALONE")
target = layout.create_cell(args.cell)
target.copy_tree(cell)
top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
layout.write(args.out)
print(f"drc_cell_gds: wrote {args.out} with {args.cell} from {path}, box {cell.dbbox()} um")
