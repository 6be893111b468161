#!/usr/bin/env python3
# For each rule outside the stock set in a whole-die DRC run, the kit cells under its markers: reads the
# parts' reports of one level and counts, per rule, the cell masters whose placements hold each marker's
# centre (vias are left out, and a marker over no cell counts as "wiring only"). Each part counts the
# markers that it owns, as drc_full does.

import argparse
import collections
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="kit cells under the markers of a whole-die DRC run")
parser.add_argument("--gds", required=True)
parser.add_argument("--parts", required=True, help="the level's parts folder of make drc-full")
parser.add_argument("--stock", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", type=int, default=8, help="sets of cells listed for each rule")
parser.add_argument("--skip", action="append", default=[], metavar="RULE",
                    help="rule left out of the search, such as one with millions of markers; counted only")
args = parser.parse_args()

stock = {line.strip() for line in open(args.stock) if line.strip() and not line.startswith("#")}
reports = sorted(glob.glob(os.path.join(args.parts, "*", "drc.lyrdb")))
if not reports:
    sys.exit(f"drc_where: no reports under {args.parts}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]
# A covered block (the slice in the top) is looked into, so its cells count
markers = collections.defaultdict(list)
skipped = {}
for report in reports:
    # A region part owns the markers whose centre lies in its rectangle, closed at the lower and left edges;
    # the wide part owns all of its markers
    settings = json.load(open(os.path.join(os.path.dirname(report), "stamp.json")))["settings"]
    rect = settings.get("rect") if settings.get("kind") != "wide" else None
    root = ElementTree.parse(report).getroot()
    labels = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name") or ""
        description = category.findtext("description") or ""
        labels[name] = (name.strip() or description).split(" : ")[0].split()[0]
    for item in root.iter("item"):
        name = item.findtext("category").strip()
        name = name[1:-1] if name.startswith("'") else name
        if name not in labels:
            sys.exit(f"drc_where: item of unknown category {name!r} in {report}")
        rule = labels[name]
        if rule in stock:
            continue
        points = []
        for value in item.iter("value"):
            points += [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", value.text or "")]
        if not points:
            sys.exit(f"drc_where: marker without coordinates in {report}")
        xs, ys = zip(*points)
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if rect and not (rect[0] <= x < rect[2] and rect[1] <= y < rect[3]):
            continue
        if rule in args.skip:
            skipped[rule] = skipped.get(rule, 0) + 1
            continue
        markers[rule].append((x, y))

lines = []
for rule in sorted(markers, key=lambda name: -len(markers[name])):
    masters = collections.Counter()
    for x, y in markers[rule]:
        probe = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(layout.dbu)
        found = set()
        instances = db.RecursiveInstanceIterator(layout, top, probe, True)
        while not instances.at_end():
            cell = instances.inst_cell()
            if not cell.name.upper().startswith("VIA") and cell.child_cells() == 0:
                found.add(cell.name)
            instances.next()
        masters[" ".join(sorted(found)) or "wiring only"] += 1
    lines.append(f"RULE {rule} markers {len(markers[rule])}")
    for names, count in masters.most_common(args.top):
        lines.append(f"  {count} {names}")
    if len(masters) > args.top:
        lines.append(f"  {sum(count for _, count in masters.most_common()[args.top:])} under {len(masters) - args.top} other sets")
for rule, count in sorted(skipped.items()):
    lines.append(f"RULE {rule} markers {count} not searched (--skip)")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:60]))
