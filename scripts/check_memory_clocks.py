#!/usr/bin/env python3
"""Early memory clock check"""

import argparse
import math
import sys

CLOCK_PINS = ["A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"]
FIGURES = ["read_registers_mean", "read_registers_earliest", "read_registers_count", "read_a_setup", "read_b_setup",
           "read_a_hold", "read_b_hold", "enables_setup", "enables_hold", "address_setup", "address_hold",
           "data_setup", "data_hold"]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["corner", "pin", "late_ns", "early_ns"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            corner, name, late, early = fields
            rows[name] = (corner, float(late), float(early))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table per corner, as corner=path")
    parser.add_argument("--spread-ns", type=float, default=0.010)
    parser.add_argument("--offset-ns", type=float, default=0.4)
    parser.add_argument("--offset-corner", default="slow")
    args = parser.parse_args()

    failed = False
    checked_offset = False
    for entry in args.tables:
        corner, _, path = entry.partition("=")
        rows = read_table(path)
        missing = [name for name in CLOCK_PINS + FIGURES if name not in rows]
        if missing:
            print(f"FAIL  {corner}: {path} lacks {', '.join(missing)}")
            failed = True
            continue
        unread = [name for name in CLOCK_PINS + FIGURES if any(math.isnan(value) for value in rows[name][1:])]
        if unread:
            print(f"FAIL  {corner}: no timed path for {', '.join(unread)}")
            failed = True
            continue

        # Spread of the four clock pins, late and early
        for column, label in ((1, "late"), (2, "early")):
            values = [rows[pin][column] for pin in CLOCK_PINS]
            spread = max(values) - min(values)
            verdict = "pass" if spread <= args.spread_ns + 1e-9 else "FAIL"
            failed |= verdict == "FAIL"
            arrivals = ", ".join(f"{pin} {rows[pin][column]:.4f}" for pin in CLOCK_PINS)
            print(f"{verdict}  {corner} {label}: spread {spread * 1000:.1f} ps "
                  f"(at most {args.spread_ns * 1000:.0f} ps): {arrivals} ns")

        # Offset to the read registers, derated
        # The registers' early arrival against the pins' late one credits no
        # common clock path, so it is the offset after the derate or less.
        pins_late = max(rows[pin][1] for pin in CLOCK_PINS)
        pins_early = min(rows[pin][2] for pin in CLOCK_PINS)
        mean_offset = rows["read_registers_mean"][1] - pins_late
        derated_offset = rows["read_registers_earliest"][2] - pins_late
        line = (f"{corner}: offset {mean_offset:.3f} ns from the {rows['read_registers_count'][1]:.0f} read registers' "
                f"mean, {derated_offset:.3f} ns from the earliest after the derate")
        if corner == args.offset_corner:
            checked_offset = True
            verdict = "pass" if derated_offset >= args.offset_ns else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {line} (at least {args.offset_ns:.2f} ns)")
        else:
            print(f"info  {line}")
        print(f"info  {corner}: pins early {pins_early:.3f} ns; read slack A {rows['read_a_setup'][1]:.3f}, "
              f"B {rows['read_b_setup'][1]:.3f} ns setup, {rows['read_a_hold'][1]:.3f}, {rows['read_b_hold'][1]:.3f} ns hold; "
              f"inputs setup {rows['enables_setup'][1]:.3f} enables, {rows['address_setup'][1]:.3f} address, "
              f"{rows['data_setup'][1]:.3f} data; hold {rows['enables_hold'][1]:.3f}, {rows['address_hold'][1]:.3f}, "
              f"{rows['data_hold'][1]:.3f} ns")

    if not checked_offset:
        print(f"FAIL  no table of the {args.offset_corner} corner, so the offset was not checked")
        failed = True
    print("check_memory_clocks: " + ("FAIL" if failed else "all passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
