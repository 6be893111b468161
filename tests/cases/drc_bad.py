#!/usr/bin/env python3
# Two M2 wires closer than the M2 spacing rule

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="write a small GDS that the ASAP7 deck must mark")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("drc_bad")
m2 = layout.layer(20, 0)

# Draw two 40 nm wires 1 um long with a 10 nm gap, where 18 nm is the least spacing
width_nm, length_nm, gap_nm = 40, 1000, 10
for index in range(2):
    bottom = index * (width_nm + gap_nm)
    top.shapes(m2).insert(db.DBox(0, bottom / 1000, length_nm / 1000, (bottom + width_nm) / 1000))

layout.write(args.out)
print(f"drc_bad: wrote {args.out} with two M2 wires {gap_nm} nm apart", flush=True)
