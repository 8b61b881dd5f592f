#!/usr/bin/env python3
"""Loop stage balance check"""

import argparse
import re
import sys
import traceback
from pathlib import Path

TAG = "check-stages"

# Least share of the period for every stage of the two loops, from the specification
LEAST_SHARE = 45.0

ROW = re.compile(r"^(both|phase|tap)\s+(n\+\d+)\s+(.+?)\s{2,}(.*)$")
MEASURED = re.compile(r"^(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)%\s+(-?\d+\.\d+)\s+(.*)$")


def judge(report_path):
    path = Path(report_path)
    if not path.is_file():
        return [f"report {path} is missing"], []
    lines = path.read_text().splitlines()
    failures = []
    rows = []
    declared = None
    period = None
    in_table = False
    for line in lines:
        if match := re.match(r"period (\d+\.\d+) ns$", line):
            period = float(match.group(1))
        elif line.startswith("Loop "):
            in_table = True
        elif match := re.match(r"stages (\d+)$", line):
            declared = int(match.group(1))
            in_table = False
        elif in_table and line.strip():
            match = ROW.match(line)
            if not match:
                failures.append(f"line not understood: {line}")
                continue
            loop, edge, stage, rest = match.groups()
            measured = MEASURED.match(rest)
            if measured:
                delay, share = float(measured.group(3)), float(measured.group(4))
                rows.append((loop, edge, stage, delay, share))
                if share < LEAST_SHARE:
                    failures.append(f"{loop} loop, {stage} ({edge}): {share:.1f}% of the period, "
                                    f"least {LEAST_SHARE:.0f}%")
            else:
                rows.append((loop, edge, stage, None, None))
                failures.append(f"{loop} loop, {stage} ({edge}): {rest.split('missing: ', 1)[-1]}")
    if period is None:
        failures.append("the report gives no period")
    if declared is None:
        failures.append("the report is cut short (no stage count)")
    elif declared != len(rows):
        failures.append(f"the report declares {declared} stages and lists {len(rows)}")
    if not rows:
        failures.append("the report lists no stage")
    return failures, rows


def main():
    parser = argparse.ArgumentParser(description="Hold every stage of the two loops to its least share of the period.")
    parser.add_argument("report", help="stage report written by flow/stage_report.tcl")
    args = parser.parse_args()

    print(f"{TAG}: reading {args.report}", flush=True)
    failures, rows = judge(args.report)
    for loop, edge, stage, delay, share in rows:
        figure = f"{delay:6.3f} ns {share:5.1f}%" if share is not None else "   not measured"
        verdict = "" if share is None or share >= LEAST_SHARE else "  below the limit"
        print(f"  {loop:<5} {edge:<5} {stage:<26} {figure}{verdict}")
    if failures:
        print(f"{TAG}: FAIL " + "; ".join(failures), flush=True)
        sys.exit(1)
    least = min(rows, key=lambda row: row[4])
    print(f"{TAG}: PASS {len(rows)} stages use at least {LEAST_SHARE:.0f}% of the period, "
          f"the least {least[4]:.1f}% ({least[2]}, {least[1]})", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print(f"{TAG}: FAIL the check script crashed", flush=True)
        sys.exit(1)
