#!/usr/bin/env python3
# A top whose slice interior the slice's own DRC run would not cover

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="write a top GDS and a slice GDS whose coverage the DRC must refuse")
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
args = parser.parse_args()


def draw_slice(layout):
    """A 100 um by 80 um block with M1 rails along two edges."""
    cell = layout.create_cell("ptw_slice")
    m1 = layout.layer(19, 0)
    cell.shapes(m1).insert(db.DBox(0, 0, 100, 0.1))
    cell.shapes(m1).insert(db.DBox(0, 79.9, 100, 80))
    return cell


# Place the block twice and draw an M2 wire of the top over the first one's interior
top_layout = db.Layout()
top_layout.dbu = 0.00025
top = top_layout.create_cell("chitral_ptw")
block = draw_slice(top_layout)
for y in (0, 100):
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, y)))
top.shapes(top_layout.layer(20, 0)).insert(db.DBox(50, 40, 51, 40.04))
top_layout.write(args.top)

# Write the block's own GDS with one more M1 shape inside its box, so that it differs from the block in the top
# by content alone
slice_layout = db.Layout()
slice_layout.dbu = 0.00025
own = draw_slice(slice_layout)
own.shapes(slice_layout.layer(19, 0)).insert(db.DBox(50, 40, 50.1, 40.1))
slice_layout.write(args.slice)
print(f"drc_cover_bad: wrote {args.top} with an M2 wire over a slice interior and {args.slice} with an extra shape",
      flush=True)
