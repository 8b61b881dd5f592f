#!/usr/bin/env python3
"""Loop stage balance check"""

import argparse
import re
import sys
from pathlib import Path

from simulation import guard

TAG = "check-stages"

# Least share of the period for every stage of the two loops, from the specification
LEAST_SHARE = 45.0

# Latency limits of the specification, in cycles: at most, at most, exactly
LATENCY_LIMITS = {"phase loop": (None, 13), "tap update": (None, 15), "input to output": (160, 160)}

NUMBER = r"(-?\d+\.\d+)"
STAGE = re.compile(r"^(both|phase|tap)\s+(n\+\d+)\s+(.+?)\s{2,}(.*)$")
SECTION = re.compile(r"^(n(?:\+\d+)?(?:-n\+\d+)?)\s+(.+?)\s{2,}(.*)$")
MEASURED = re.compile(rf"^{NUMBER}\s+{NUMBER}%\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%\s+{NUMBER}\s+{NUMBER}"
                      r"\s+(.*)$")
LATENCY = re.compile(r"^\s+(phase loop|tap update|input to output)\s+(\d+) cycles, .*, (\d+) edges without")


def read_table(lines, header, pattern, count_line):
    """Read the rows of one table, from its header line to its count line."""
    rows = []
    failures = []
    declared = None
    inside = False
    for line in lines:
        if re.match(header, line):
            inside = True
        elif inside and (match := re.match(rf"{count_line} (\d+)$", line)):
            declared = int(match.group(1))
            break
        elif inside and line.strip():
            match = pattern.match(line)
            if not match:
                failures.append(f"line not understood: {line}")
                continue
            *names, rest = match.groups()
            measured = MEASURED.match(rest)
            if measured:
                figures = [float(value) for value in measured.groups()[:8]]
                rows.append((*names, figures, None))
            else:
                rows.append((*names, None, rest.split("missing: ", 1)[-1]))
    if declared is None:
        failures.append(f"the report is cut short (no {count_line} count)")
    elif declared != len(rows):
        failures.append(f"the report declares {declared} {count_line} and lists {len(rows)}")
    if not rows:
        failures.append(f"the report lists no {count_line}")
    return rows, failures


def judge(report_path):
    path = Path(report_path)
    if not path.is_file():
        return [f"report {path} is missing"], [], [], {}
    lines = path.read_text().splitlines()
    failures = []
    if not any(re.match(r"period (\d+\.\d+) ns$", line) for line in lines):
        failures.append("the report gives no period")

    # Loop stages: each measured, and long enough at the slow corner
    stages, faults = read_table(lines, r"Loop\s+Edge\s+Stage", STAGE, "stages")
    failures += faults
    for loop, edge, stage, figures, missing in stages:
        if figures is None:
            failures.append(f"{loop} loop, {stage} ({edge}): {missing}")
        elif figures[1] < LEAST_SHARE:
            failures.append(f"{loop} loop, {stage} ({edge}): {figures[1]:.1f}% of the period, "
                            f"least {LEAST_SHARE:.0f}%")

    # Input-to-output sections: each measured
    sections, faults = read_table(lines, r"Edges\s+Section", SECTION, "sections")
    failures += faults
    for edges, section, figures, missing in sections:
        if figures is None:
            failures.append(f"section {section} ({edges}): {missing}")

    # Latencies counted over the stages, without a gap
    latencies = {}
    for line in lines:
        if match := LATENCY.match(line):
            latencies[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name, (exact, most) in LATENCY_LIMITS.items():
        if name not in latencies:
            failures.append(f"the report gives no {name} latency")
            continue
        cycles, gaps = latencies[name]
        if gaps:
            failures.append(f"{name}: {gaps} edges have no stage")
        if (exact is not None and cycles != exact) or cycles > most:
            limit = f"exactly {exact}" if exact is not None else f"at most {most}"
            failures.append(f"{name}: {cycles} cycles, {limit}")
    return failures, stages, sections, latencies


def main():
    parser = argparse.ArgumentParser(description="Hold every stage of the two loops to its least share of the period.")
    parser.add_argument("report", help="stage report written by flow/stage_report.tcl")
    args = parser.parse_args()

    print(f"{TAG}: reading {args.report}", flush=True)
    failures, stages, sections, latencies = judge(args.report)
    for name, (cycles, _) in latencies.items():
        print(f"  {name:<16} {cycles:3d} cycles")
    labels = [f"{loop:<5} {edge:<5} {stage:<26}" for loop, edge, stage, _, _ in stages]
    labels += [f"{edges:<11} {section:<26}" for edges, section, _, _ in sections]
    for label, (*names, figures, _) in zip(labels, stages + sections):
        if figures is None:
            print(f"  {label} not measured")
            continue
        verdict = "  below the limit" if len(names) == 3 and figures[1] < LEAST_SHARE else ""
        print(f"  {label} {figures[0]:6.3f} ns {figures[1]:5.1f}%, setup {figures[2]:6.3f}, "
              f"hold at fast {figures[7]:6.3f}{verdict}")
    if failures:
        print(f"{TAG}: FAIL " + "; ".join(failures), flush=True)
        sys.exit(1)
    least = min(stages, key=lambda row: row[3][1])
    print(f"{TAG}: PASS {len(stages)} stages use at least {LEAST_SHARE:.0f}% of the period, "
          f"the least {least[3][1]:.1f}% ({least[2]}, {least[1]}), and {len(sections)} sections are timed", flush=True)


if __name__ == "__main__":
    guard(TAG, main)
