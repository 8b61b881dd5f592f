#!/usr/bin/env python3
"""Flat constraints check of the hand-off views"""

import argparse
import re
from pathlib import Path

from check_floorplan import one, read_settings
from simulation import finish, guard

TAG = "check-view-sdc"

# Commands that a flat constraint file may hold; anything else is project Tcl
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_case_analysis", "set_driving_cell", "set_input_transition", "set_load", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_timing_derate", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_units",
}


BAD_COPIES = {
    "slow-driver": "a driver named in the slow corner's library",
    "missing-pin": "a reference pin that the netlist does not hold",
    "disabled-leaf": "a leaf buffer of the clock tree disabled, so that its flip-flops are unclocked",
}
LEAF_BUFFER = "clkbuf_leaf_5_clk"


def statements(lines):
    """Join continued lines, and give each statement with the number of its first line."""
    start = None
    parts = []
    for number, line in enumerate(lines, 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts)
        start = None
        parts = []
    if parts:
        yield start, " ".join(parts)


def judge_text(lines):
    faults = []
    commands = 0
    for number, line in statements(lines):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number}: '{command}' is no constraint command")
        if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival", text):
            faults.append(f"line {number}: calls the sign-off helper")
        if command == "set_driving_cell" and "-library" in text.split():
            faults.append(f"line {number}: the driver names a library")
        commands += 1
    if commands == 0:
        faults.append("the file holds no constraints")
    return faults, commands


def judge_log(lines, name, spare_prefix, expected):
    faults = []
    summary = None
    for line in lines:
        message = re.search(r"\[(WARNING|ERROR) (\w+-\d+)\]", line)
        if message and message.group(2) not in expected:
            faults.append(f"reading: {line.strip()}")
        elif line.startswith("Error"):
            faults.append(f"reading: {line.strip()}")
        elif line.startswith(f"sdc: {name} read"):
            summary = line
    checks = []
    in_checks = False
    for line in lines:
        if line.startswith("== Constraint checks"):
            in_checks = True
        elif line.startswith("sdc: "):
            in_checks = False
        elif in_checks and line.strip():
            checks.append(line.strip())

    # Spare flip-flops have their clocks tied, so their clock pins alone may
    # be reported as unclocked
    index = 0
    while index < len(checks):
        unclocked = re.match(r"Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.", checks[index])
        if unclocked:
            count = int(unclocked.group(1))
            pins = checks[index + 1:index + 1 + count]
            if len(pins) == count and all(pin.startswith(spare_prefix) and pin.endswith("/CLK") for pin in pins):
                print(f"  {count} unclocked clock pins, all of spare flip-flops ({spare_prefix}*)", flush=True)
                index += 1 + count
                continue
        faults.append(f"check_setup: {checks[index]}")
        index += 1
    if summary is None:
        faults.append("the read-back session did not finish")
    return faults, summary


def write_bad_copy(path, fault, output):
    text = Path(path).read_text()
    if fault == "slow-driver":
        bad, count = re.subn(r"^set_driving_cell ", "set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C ",
                             text, count=1, flags=re.M)
    elif fault == "disabled-leaf":
        bad, count = text + f"set_disable_timing [get_cells {{{LEAF_BUFFER}}}]\n", 1
    else:
        bad, count = re.subn(r"-reference_pin \[get_pins \{([^}/]+)/", r"-reference_pin [get_pins {\1_missing/",
                             text, count=1)
    if count != 1:
        raise ValueError(f"{path} has no line to break for the fault {fault}")
    Path(output).write_text(bad)
    print(f"{TAG}: wrote {output} with {BAD_COPIES[fault]}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold a flat constraint file of the views to the hand-off rules.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="judge the file and its read-back log")
    check.add_argument("sdc")
    check.add_argument("--log", required=True, help="log of flow/sdc_check.tcl on this file")
    check.add_argument("--expect", action="append", default=[],
                       help="a message of the read-back session that is allowed; no other is")
    check.add_argument("--eco-settings", default="flow/eco_settings.tcl",
                       help="ECO settings, which give the name prefix of the spare cells")
    broken = commands.add_parser("break", help="write a bad copy of a good file")
    broken.add_argument("sdc")
    broken.add_argument("fault", choices=sorted(BAD_COPIES))
    broken.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.command == "break":
        write_bad_copy(args.sdc, args.fault, args.output)
        return

    print(f"{TAG}: reading {args.sdc} and {args.log}", flush=True)
    try:
        text_faults, commands = judge_text(Path(args.sdc).read_text().splitlines())
        spare_prefix = one(read_settings(args.eco_settings), "spare_prefix")
        log_faults, summary = judge_log(Path(args.log).read_text().splitlines(), Path(args.sdc).name, spare_prefix,
                                        set(args.expect))
    except OSError as error:
        finish(TAG, False, str(error))
    faults = text_faults + log_faults
    if summary:
        print(f"  {summary}")
    for fault in faults[:20]:
        print(f"  fault: {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more faults")
    if faults:
        finish(TAG, False, f"{len(faults)} faults in {args.sdc}")
    finish(TAG, True, f"{args.sdc}: {commands} constraint commands, read without a message")


if __name__ == "__main__":
    guard(TAG, main)
