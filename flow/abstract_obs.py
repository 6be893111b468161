#!/usr/bin/env python3
# Obstructions of a partition's abstract

import argparse
import math
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(
    description="cover each obstructed layer of a LEF macro with one rectangle, except a band along its pin edge, "
    "where the detailed obstructions stay so that the top can reach the pins")
parser.add_argument("--lef", required=True, help="abstract with detailed obstructions, rewritten in place")
parser.add_argument("--edge", choices=["north", "south"], required=True, help="edge of the macro that holds the pins")
parser.add_argument("--band", type=float, required=True, help="depth of the band along the pin edge, in microns")
parser.add_argument("--supply-layer", action="append", default=[],
                    help="layer whose full-width supply pins the top lands on, left out of the obstruction")
parser.add_argument("--spacing", type=float, default=0.05, help="gap kept between an obstruction and a supply pin")
parser.add_argument("--gds", required=True, help="the macro's GDS, whose shapes beyond its outline are obstructions too")
args = parser.parse_args()

# GDS layers of the kit's metals and vias, as the router's LEF names them
ROUTING_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
                  55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}
CUT_LAYERS = {name for name in ROUTING_LAYERS.values() if name.startswith("V")}

with open(args.lef) as handle:
    lines = handle.read().split("\n")

# Find the macro's size and its OBS section
size = None
start = end = None
for index, line in enumerate(lines):
    found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if found and size is None:
        size = (float(found.group(1)), float(found.group(2)))
    if re.match(r"\s*OBS\s*$", line):
        start = index
    elif start is not None and end is None and re.match(r"\s*END\s*$", line):
        end = index
if size is None or start is None or end is None:
    sys.exit(f"abstract_obs: no SIZE or OBS section in {args.lef}")
width, height = size

# Supply pins that run the whole width on the landing layers
supply = {layer: [] for layer in args.supply_layer}
pin = None
layer = None
for line in lines[:start]:
    found = re.match(r"\s*PIN\s+(\S+)", line)
    if found:
        pin = found.group(1)
        continue
    found = re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line)
    if found and pin is not None:
        supply.setdefault("__pins__", []).append(pin)
    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if found:
        layer = found.group(1)
        continue
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if found and pin in supply.get("__pins__", []) and layer in args.supply_layer:
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        if min(x0, x1) <= 0.0 and max(x0, x1) >= width:
            supply[layer].append((min(y0, y1) - args.spacing, max(y0, y1) + args.spacing))
for layer in args.supply_layer:
    if not supply[layer]:
        sys.exit(f"abstract_obs: no full-width supply pin on {layer} in {args.lef}")
if not 0 < args.band < height:
    sys.exit(f"abstract_obs: band {args.band} um does not fit a macro {height} um tall")

# Keep the shapes that reach into the band, clipped to it, and note every layer that has shapes
if args.edge == "north":
    band_low, band_high = height - args.band, height
else:
    band_low, band_high = 0.0, args.band
layers = []
kept = {}
layer = None
shapes = 0
for line in lines[start + 1:end]:
    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if found:
        layer = found.group(1)
        if layer not in layers:
            layers.append(layer)
            kept[layer] = []
        continue
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not found:
        if line.strip():
            sys.exit(f"abstract_obs: unread line in OBS of {args.lef}: {line.strip()}")
        continue
    if layer is None:
        sys.exit(f"abstract_obs: a RECT before any LAYER in {args.lef}")
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    shapes += 1
    low, high = max(min(y0, y1), band_low), min(max(y0, y1), band_high)
    if low < high:
        kept[layer].append((min(x0, x1), low, max(x0, x1), high))

obstructed = set(layers)

# Shapes that the macro draws beyond its outline, such as edge rails and the grid's via pads, which
# the LEF writer leaves out. Cuts closer than 0.1 um along an edge become one rectangle, and every
# rectangle is rounded outward to the LEF's 1 nm grid.
gds = kdb.Layout()
gds.read(args.gds)
if gds.top_cell() is None:
    sys.exit(f"abstract_obs: no single top cell in {args.gds}")
unit = round(1.0 / gds.dbu)
outline = kdb.Region(kdb.Box(0, 0, round(width * unit), round(height * unit)))
outside = {}
outside_shapes = 0
for index in gds.layer_indexes():
    info = gds.get_info(index)
    if info.datatype != 0 or info.layer not in ROUTING_LAYERS:
        continue
    beyond = kdb.Region(gds.top_cell().begin_shapes_rec(index)) - outline
    if beyond.is_empty():
        continue
    name = ROUTING_LAYERS[info.layer]
    boxes = []
    if name in CUT_LAYERS:
        for cluster in beyond.sized(round(0.05 * unit), 0).merged().each():
            boxes.append(beyond.interacting(kdb.Region(cluster)).bbox())
    else:
        for polygon in beyond.merged().decompose_trapezoids_to_region().each():
            boxes.append(polygon.bbox())
    outside[name] = [(math.floor(box.left * 1000 / unit) / 1000, math.floor(box.bottom * 1000 / unit) / 1000,
                      math.ceil(box.right * 1000 / unit) / 1000, math.ceil(box.top * 1000 / unit) / 1000)
                     for box in boxes]
    outside_shapes += len(boxes)
    if name not in layers:
        layers.append(name)
        kept[name] = []

# Write one rectangle outside the band for each layer, then the band's own shapes
body = ["  OBS"]
written = 0
for layer in layers:
    body.append(f"    LAYER {layer} ;")
    for x0, y0, x1, y1 in outside.get(layer, []):
        body.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
        written += 1
    if layer not in obstructed:
        continue
    if args.edge == "north":
        low, high = 0.0, band_low
    else:
        low, high = band_high, height
    for gap_low, gap_high in sorted(supply.get(layer, [])):
        if gap_low > low:
            body.append(f"      RECT 0 {low:.3f} {width:g} {min(gap_low, high):.3f} ;")
            written += 1
        low = max(low, gap_high)
    if low < high:
        body.append(f"      RECT 0 {low:.3f} {width:g} {high:.3f} ;")
        written += 1
    for x0, y0, x1, y1 in kept[layer]:
        body.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
        written += 1
body.append("  END")

# Put the project's note in place of the writer's header line, so that the committed copy names no tool
head = lines[:start]
if head and re.match(r"#\s*generated-by:", head[0]):
    head = head[1:]
head = ["# Abstract of the slice, its obstructions rewritten by flow/abstract_obs.py"] + head

with open(args.lef, "w") as handle:
    handle.write("\n".join(head + body + lines[end + 1:]))
print(f"abstract_obs: {shapes} obstruction shapes on {len(layers)} layers became {written}, "
      f"with the band of {args.band} um along the {args.edge} edge kept in detail and {outside_shapes} "
      f"shapes beyond the outline on {len(outside)} layers")
