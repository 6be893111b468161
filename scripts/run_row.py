#!/usr/bin/env python3
# One row of the run table from a build folder

import argparse
import re
import sys
from pathlib import Path

STAGES = ["final", "route", "groute", "cts", "place"]

parser = argparse.ArgumentParser(description="print a run-table row (stage reached, WNS, TNS, hold, overflow, DRC, area) for each level")
parser.add_argument("--build", default="build")
parser.add_argument("--levels", nargs="+", default=["ptw_slice", "chitral_ptw"])
args = parser.parse_args()


def value(path, pattern):
    """First number that the pattern's group catches in the file, or None."""
    if not path.is_file():
        return None
    match = re.search(pattern, path.read_text(), re.M)
    return match.group(1) if match else None


failed = False
for level in args.levels:
    folder = Path(args.build) / level
    stage = next((name for name in STAGES if (folder / name / "timing_func_slow.rpt").is_file()), None)
    if stage is None:
        print(f"run_row: {level}: no stage with reports in {folder}", file=sys.stderr)
        failed = True
        continue
    reports = folder / stage
    setup = value(reports / "timing_func_slow.rpt", r"^wns (\S+) ps")
    tns = value(reports / "timing_func_slow.rpt", r"^tns (\S+) ps")
    holds = [value(reports / f"timing_{mode}_fast.rpt", r"^hold wns (\S+) ps") for mode in ("func", "shift")]
    area = value(reports / "timing_func_slow.rpt", r"standard cells (\S+) um2")
    utilization = value(reports / "timing_func_slow.rpt", r"^standard-cell utilization (\S+)%")
    # Overflow of the last global route; edges over the adjusted capacity with free tracks are no overflow
    overflow = None
    log = folder / "groute" / "groute.log"
    if log.is_file():
        lines = [line for line in log.read_text().splitlines() if "GRT-9010" in line]
        overflow = "0"
        if lines:
            edges = re.search(r"(\d+) gcell edges exceed", lines[-1]).group(1)
            overflow = f"0 ({edges} edges over the adjusted capacity)" if "all have free tracks" in lines[-1] else edges
    # Router violations of the stage that routed last: the ECO after an ECO, else detailed routing
    drc = value(folder / "eco" / "eco.rpt", r"^router_violations (\d+)")
    if drc is None:
        drc = value(folder / "route" / "drc_count.rpt", r"^router_violations (\d+)")
    if None in (setup, tns, area) or None in holds:
        print(f"run_row: {level}: a figure is missing from {reports}", file=sys.stderr)
        failed = True
        continue
    hold = min(float(figure) for figure in holds)
    print(f"   * - {level}\n     - {stage}\n     - {setup}\n     - {tns}\n     - {hold:.1f}\n"
          f"     - {overflow if overflow is not None else 'not run'}\n     - {drc if drc is not None else 'not run'}\n"
          f"     - {area} ({utilization}%)")

sys.exit(1 if failed else 0)
