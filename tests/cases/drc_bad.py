#!/usr/bin/env python3
# Two M2 wires closer than the M2 spacing rule, and a transistor with no substrate tap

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

# Draw an NMOS transistor 5 um away with no substrate tap anywhere, which breaks the 30 um latch-up rule
active = layout.layer(11, 0)
nselect = layout.layer(12, 0)
gate = layout.layer(7, 0)
top.shapes(active).insert(db.DBox(5.0, 5.0, 5.2, 5.1))
top.shapes(nselect).insert(db.DBox(4.9, 4.9, 5.3, 5.2))
top.shapes(gate).insert(db.DBox(5.09, 4.95, 5.11, 5.15))

layout.write(args.out)
print(f"drc_bad: wrote {args.out} with two M2 wires {gap_nm} nm apart and a transistor without a tap", flush=True)
