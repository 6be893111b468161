#!/usr/bin/env python3
# SLVT share of each level

import argparse
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 35.0

parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level")
parser.add_argument("--build", default="build")
parser.add_argument("--level", action="append", help="level name, or NAME=NETLIST")
parser.add_argument("--out", required=True)
args = parser.parse_args()

levels = args.level or list(netlist.LEVELS)
lines = []
worst = None
failed = False
start = time.time()

for entry in levels:
    level, _, path = entry.partition("=")
    try:
        path = path or netlist.latest(args.build, level)
        print(f"check-vt: reading {path}", flush=True)
        module = netlist.top_module(netlist.read(path), level)
    except netlist.NetlistError as error:
        netlist.fail_run(f"check-vt: {error}")

    # Count standard cells by flavour, leaving out fill, taps, macros and hardened blocks
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    for instance in module.instances:
        if netlist.PHYSICAL.match(instance.master):
            continue
        vt = netlist.vt_of(instance.master)
        if vt is None:
            other += 1
            continue
        counts[vt] += 1
    total = sum(counts.values())
    if total == 0:
        netlist.fail_run(f"check-vt: no standard cells in {path}")
    share = 100.0 * counts["SL"] / total
    ok = share <= LIMIT_PCT
    failed |= not ok
    worst = share if worst is None else max(worst, share)
    line = (f"LEVEL {level} {share:.1f} {'PASS' if ok else 'FAIL'} cells {total} "
            f"lvt {counts['L']} rvt {counts['R']} slvt {counts['SL']} macros_and_blocks {other} netlist {path}")
    print(f"check-vt: {line}", flush=True)
    lines.append(line)

lines.append(f"LIMIT slvt_pct_max {LIMIT_PCT}")
lines.append(f"RESULT {'FAIL' if failed else 'PASS'}")
lines.append(f"FIGURE check-vt {worst:.1f}")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"check-vt: SLVT share at most {worst:.1f}% (limit {LIMIT_PCT}%), {time.time() - start:.0f} s", flush=True)
sys.exit(1 if failed else 0)
