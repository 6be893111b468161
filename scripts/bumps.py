#!/usr/bin/env python3
# Bump feed points of the top

import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0

parser = argparse.ArgumentParser(description="feed points for the static drop analysis, from the bumps over the top's M9 straps")
parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF with its power grid")
parser.add_argument("--layer", default="M9")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the die and the supply straps on the bump layer
units = None
die = None
straps = {"VDD": [], "VSS": []}
net = None
in_special = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                continue
            shape = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if shape and net in straps and shape.group(1) == args.layer:
                x0, y0 = float(shape.group(3)), float(shape.group(4))
                x1 = x0 if shape.group(5) == "*" else float(shape.group(5))
                y1 = y0 if shape.group(6) == "*" else float(shape.group(6))
                if x0 != x1:
                    sys.exit(f"bumps: {args.layer} strap of {net} is not vertical at ({x0}, {y0})")
                straps[net].append((x0, min(y0, y1), max(y0, y1), float(shape.group(2))))

if units is None or die is None:
    sys.exit("bumps: no UNITS or DIEAREA in the DEF")
for name, found in straps.items():
    if not found:
        sys.exit(f"bumps: no {args.layer} straps of {name} in the DEF")
print(f"bumps: die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {args.layer}")

# Place the bump array centred on the die, VDD and VSS alternating as on a checkerboard
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
columns = int((width - PAD_UM) // PITCH_UM) + 1
rows = int((height - PAD_UM) // PITCH_UM) + 1
x_first = (width - (columns - 1) * PITCH_UM) / 2
y_first = (height - (rows - 1) * PITCH_UM) / 2

# Feed every strap of the bump's net that lies wholly under its round pad, at points 2 um apart, so that
# the source squares (the strap's width on a side) stay within the pad
sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
radius = PAD_UM / 2
for row in range(rows):
    for column in range(columns):
        name = "VDD" if (row + column) % 2 == 0 else "VSS"
        bump_x = x_first + column * PITCH_UM
        bump_y = y_first + row * PITCH_UM
        under = [(x / units, y0 / units, y1 / units, size / units) for x, y0, y1, size in straps[name]
                 if abs(x / units - bump_x) + size / units / 2 < radius and y0 / units <= bump_y <= y1 / units]
        if not under:
            sys.exit(f"bumps: no {name} strap under the bump at ({bump_x:.1f}, {bump_y:.1f})")
        bumps[name] += 1
        before = len(sources[name])
        for x, bottom, top, size in sorted(under):
            edge = abs(x - bump_x) + size / 2
            chord = 2 * (radius ** 2 - edge ** 2) ** 0.5
            if chord < size:
                continue
            count = int((chord - size) // POINT_STEP_UM) + 1
            first = bump_y - (count - 1) * POINT_STEP_UM / 2
            for step in range(count):
                sources[name].append((x, min(max(first + step * POINT_STEP_UM, bottom), top)))
        if len(sources[name]) == before:
            sys.exit(f"bumps: no feed point for the {name} bump at ({bump_x:.1f}, {bump_y:.1f})")

with open(args.out, "w") as handle:
    handle.write("# Bump feed points of the top, written by scripts/bumps.py from the top's DEF; do not edit\n")
    handle.write(f"# Bumps on a {PITCH_UM:.0f} um array centred on the {width:.3f} x {height:.3f} um die, VDD and VSS alternating.\n")
    handle.write(f"# Each bump feeds every {args.layer} strap of its net within its {PAD_UM:.0f} um round pad, at points {POINT_STEP_UM:.0f} um apart.\n")
    handle.write("[power]\n")
    for name in ("VDD", "VSS"):
        handle.write(f"sources.{name} = [\n")
        for x, y in sources[name]:
            handle.write(f'    ["{args.layer}", {x:.3f}, {y:.3f}],\n')
        handle.write("]\n")
print(f"bumps: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, {len(sources['VDD'])} and {len(sources['VSS'])} feed points, written to {args.out}")
