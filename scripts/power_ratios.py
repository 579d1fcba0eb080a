#!/usr/bin/env python3
# ============================================================================
# power_ratios.py  Standard-cell power at full load, and idle and partial
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

LIMITS_PCT = {"idle": 15.0, "partial": 45.0}

# Release 1.6 targets by grade: the 11.03 mW of release 1.5 (run R24) plus
# 5% at 1.125 GHz, and scaled by 1.25/1.125 with 6% for sizing at 1.25 GHz.
# The derivative of release 1.8 has a target of its own.
FULL_LIMIT_MW = {"matelasse": 11.6, "matelasse_1g25": 13.0, "matelasse_h512": 13.3}
RUN_TESTS = {"full": "test=workload", "partial": "test=partial", "idle": "test=idle"}


class ReportError(Exception):
    pass


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"{path}: no figure {name}")
    return float(value)


def cell_power(path, test):
    """Total less macro power of one sign-off report, in mW."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    power = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(power, dict):
        raise ReportError(f"{path}: the report holds no power check")
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check did not pass ({power.get('status')})")
    runs = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    # The run is named after its plusargs, so a period given to the bench
    # follows the test's name.
    if not runs or not re.search(rf"run {re.escape(test)}( \+\S+)*, ", runs[0]):
        raise ReportError(f"{path}: the power check did not measure the run {test} ({runs[0] if runs else 'no total'})")
    figures = power.get("figures") or report.get("figures", {})
    total = figure(figures, "power_mw", path)
    macro = figure(figures, "macro_power_mw", path)
    if total <= 0.0 or macro < 0.0 or macro > total:
        raise ReportError(f"{path}: power {total} mW and macro power {macro} mW do not fit")
    return total, macro, total - macro


def main():
    parser = argparse.ArgumentParser(description="full-load power and the ratios of the idle and partial runs")
    parser.add_argument("--full", required=True, help="report.json of the full-load run")
    parser.add_argument("--partial", required=True, help="report.json of the partial-load run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--grade", required=True, choices=sorted(FULL_LIMIT_MW),
                        help="sign-off configuration of the grade")
    args = parser.parse_args()
    full_limit = FULL_LIMIT_MW[args.grade]

    paths = {"full": args.full, "partial": args.partial, "idle": args.idle}
    if len({Path(path).resolve() for path in paths.values()}) != 3:
        print("FAIL: the three runs must have reports of their own")
        return 1

    cells = {}
    for run, path in paths.items():
        total, macro, cells[run] = cell_power(path, RUN_TESTS[run])
        print(f"{run:8s} power {total:9.4f} mW  macro {macro:9.4f} mW  cells {cells[run]:9.4f} mW")
        print(f"FIGURE power_{run}_cells_mw {cells[run]:.4f}")
    if cells["full"] <= 0.0:
        raise ReportError("standard-cell power of the full-load run is not positive")

    faults = 0
    if cells["full"] > full_limit:
        print(f"FAULT: full-load standard-cell power is {cells['full']:.4f} mW, over {full_limit} mW at {args.grade}")
        faults += 1
    for run, limit in LIMITS_PCT.items():
        ratio = 100.0 * cells[run] / cells["full"]
        print(f"FIGURE power_{run}_to_full_pct {ratio:.2f}")
        if ratio > limit:
            print(f"FAULT: {run} standard-cell power is {ratio:.2f} % of full load, over {limit:.0f} %")
            faults += 1
    if faults:
        print("FAIL: power at full load and power ratios")
        return 1
    print("PASS: power at full load and power ratios")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
