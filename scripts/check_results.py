#!/usr/bin/env python3
# Slack and router DRC gate
# Pending keys: LEVEL_setup_MODE_CORNER and LEVEL_hold_MODE_CORNER for a negative WNS or hold WNS,
# LEVEL_router_drc for router violations (ptw_slice_hold_func_fast); * matches any part of a key.

import argparse
import fnmatch
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
REPORT_LINES = [
    ("header", re.compile(r"mode (\w+), corner (\w+), wires from \S+")),
    ("cells", re.compile(r"cells \d+ \(taps \d+\)")),
    ("slvt", re.compile(r"slvt \d+ cells, [\d.]+% of all but taps")),
    ("area", re.compile(r"core [\d.]+ um2, macros [\d.]+ um2, standard cells [\d.]+ um2")),
    ("utilization", re.compile(r"standard-cell utilization [\d.]+%")),
    ("utilization", re.compile(r"utilization with macros [\d.]+%")),
    ("setup", re.compile(rf"wns ({NUMBER}) ps")),
    ("tns", re.compile(rf"tns ({NUMBER}) ps")),
    ("hold", re.compile(rf"hold wns ({NUMBER}) ps")),
]
DRC_LINE = re.compile(r"router_violations (\d+)")
ECO_LINE = re.compile(r"(?:(?!router_violations)[a-z_]+ \d+|removed \S+)")


class Gate:
    def __init__(self, pending_rows):
        self.pending_rows = pending_rows
        self.used_rows = set()
        self.failed = False

    def fail(self, message):
        print(f"FAIL {message}")
        self.failed = True

    def judge(self, key, value, unit, bad):
        if not bad:
            print(f"PASS {key} {value} {unit}")
            return
        rows = [row for row in self.pending_rows if fnmatch.fnmatchcase(key, row)]
        if rows:
            self.used_rows.update(rows)
            print(f"PENDING {key} {value} {unit}, listed as {rows[0]}")
        else:
            self.fail(f"{key} {value} {unit}, not listed as pending")


def read_pending(path):
    rows = []
    if not path.is_file():
        print(f"FAIL no pending list {path}")
        return None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" in key:
            continue
        if not reason.strip():
            print(f"FAIL {path}:{number}: row {key} gives no reason")
            return None
        rows.append(key)
    return rows


def latest_stage(level_dir, level, routed):
    route = level_dir / routed
    final = level_dir / "final"
    route_netlist = route / f"{level}.v"
    final_netlist = final / f"{level}.v"
    # The ECO's stage keeps no timing reports, and final always follows it
    if final_netlist.is_file() and (
        routed == "eco" or not route_netlist.is_file() or final_netlist.stat().st_mtime >= route_netlist.stat().st_mtime
    ):
        return final
    return route


def check_report(gate, level, path, mode, corner):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        for name, pattern in REPORT_LINES:
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            gate.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        if name == "header" and match.groups() != (mode, corner):
            gate.fail(f"{path}:{number}: header names {match.group(1)} {match.group(2)}, not {mode} {corner}")
        if name in ("header", "setup", "tns", "hold"):
            if name in found:
                gate.fail(f"{path}:{number}: second {name} line")
            found[name] = float(match.group(1)) if name != "header" else 0.0
    for name in ("header", "setup", "tns", "hold"):
        if name not in found:
            gate.fail(f"{path}: no {name} line")
    if "setup" in found:
        gate.judge(f"{level}_setup_{mode}_{corner}", found["setup"], "ps", found["setup"] < 0)
    if "hold" in found:
        gate.judge(f"{level}_hold_{mode}_{corner}", found["hold"], "ps", found["hold"] < 0)


def check_level(gate, build, level, modes, corners, routed):
    level_dir = build / level
    stage = latest_stage(level_dir, level, routed)
    print(f"{level}: reading {stage}")
    if not stage.is_dir():
        gate.fail(f"{level}: no stage folder {stage}")
        return

    # Check every expected report, then any other that the stage holds
    expected = [(mode, corner) for mode in modes for corner in corners]
    names = {f"timing_{mode}_{corner}.rpt" for mode, corner in expected}
    for path in sorted(stage.glob("timing_*.rpt")):
        if path.name in names:
            continue
        match = re.fullmatch(r"timing_([a-z]+)_([a-z]+)\.rpt", path.name)
        if match:
            expected.append(match.groups())
        else:
            gate.fail(f"{path}: report name without mode and corner")
    for mode, corner in expected:
        path = stage / f"timing_{mode}_{corner}.rpt"
        if not path.is_file():
            gate.fail(f"{level}: missing report {path}")
            continue
        check_report(gate, level, path, mode, corner)

    # Router violations come from the stage that routed last, whichever stage the timing came from: detailed
    # routing (route/drc_count.rpt, one line) or the ECO (eco/eco.rpt, whose other lines are its figures)
    if routed == "eco":
        drc = level_dir / "eco" / "eco.rpt"
    else:
        drc = level_dir / routed / "drc_count.rpt"
    if not drc.is_file():
        gate.fail(f"{level}: missing report {drc}")
        return
    lines = [line.strip() for line in drc.read_text().splitlines() if line.strip()]
    counts = [DRC_LINE.fullmatch(line) for line in lines]
    for line, match in zip(lines, counts):
        if not match and not (routed == "eco" and ECO_LINE.fullmatch(line)):
            gate.fail(f"{drc}: unparsed line: {line}")
    counts = [int(match.group(1)) for match in counts if match]
    if len(counts) != 1:
        gate.fail(f"{drc}: expected one router_violations line, found {len(counts)}")
        return
    gate.judge(f"{level}_router_drc", counts[0], "violations", counts[0] != 0)


def main():
    parser = argparse.ArgumentParser(description="Fail on negative slack or router DRC violations not listed as pending.")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    parser.add_argument("--levels", nargs="+", default=["ptw_slice", "chitral_ptw"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--routed", default="route", help="stage that routed last: route, or eco after an ECO")
    options = parser.parse_args()

    rows = read_pending(options.pending)
    if rows is None:
        return 1
    gate = Gate(rows)
    for level in options.levels:
        check_level(gate, options.build, level, options.modes, options.corners, options.routed)

    # Drop rows of this gate's keys that nothing needs any more
    scheme = re.compile(r"(%s)_(setup_|hold_|router_drc)" % "|".join(map(re.escape, options.levels)))
    for row in rows:
        if scheme.match(row) and row not in gate.used_rows:
            gate.fail(f"pending row {row} covers nothing that fails; remove it")

    print("check_results: " + ("failed" if gate.failed else "passed"))
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
