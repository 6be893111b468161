#!/usr/bin/env python3
# M3 gaps at short edges that the flow's deck leaves out

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="write a small GDS with M3 gaps under the spacing rules at short edges")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("gaps_bad")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)

# Lone M1 and M2 wires, so that every layer up to M3 has shapes
top.shapes(m1).insert(db.DBox(5.0, 0.0, 5.018, 1.0))
top.shapes(m2).insert(db.DBox(6.0, 0.0, 7.0, 0.018))

# End an 18 nm M3 wire 14 nm below a 90 x 34 nm pad, as a wire met a slice's grid pad: under 18 nm
top.shapes(m3).insert(db.DBox(1.000, 0.000, 1.018, 1.000))
top.shapes(m3).insert(db.DBox(0.970, 1.014, 1.060, 1.048))

# Put another pad's 34 nm end 21 nm beside a long M3 wire: 18 nm or more, but under the 25 nm tip-to-side rule
top.shapes(m3).insert(db.DBox(3.000, 0.000, 3.018, 1.000))
top.shapes(m3).insert(db.DBox(3.039, 0.500, 3.129, 0.534))

layout.write(args.out)
print(f"gaps_bad: wrote {args.out} with an M3 wire end 14 nm from a pad and a pad end 21 nm from a wire", flush=True)
