#!/usr/bin/env python3
"""Power of a layout by group, unit and cell kind"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfbbp|dll|dlh|dfr)")
MACRO = re.compile(r"^RM_")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|WELLTAP|DECAP)")
REPAIR = re.compile(r"^(rebuffer|split|hold|input|output|fanout|wire|max_cap|max_length|place|load_slew|gate)\d+$")
COPY = re.compile(r"_c\d*(\[|$)")


def say(text):
    print(f"power breakdown: {text}", flush=True)


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power breakdown: FAIL {path} has columns {header}, not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power breakdown: FAIL {path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power breakdown: FAIL {path} line {number} is not numeric")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"power breakdown: FAIL {path} holds no instance")
    return rows


def read_activity(path):
    """Toggles a second per pin, from Tcl array settings {density duty} with pins as INSTANCE.PIN."""
    pattern = re.compile(r'^set "[^(]*\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"power breakdown: FAIL {path} line {number} is not an activity setting")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"power breakdown: FAIL {path} holds no activity")
    return rates


def clock_pin_energy(liberty, cell):
    """Mean energy in pJ of one rise and one fall at CLK with the data held, at the smallest slew."""
    text = Path(liberty).read_text()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        sys.exit(f"power breakdown: FAIL {cell} is not in {liberty}")
    end = text.find("\n  cell (", start.end())
    body = text[start.end():end if end > 0 else len(text)]
    pin = re.search(r"pin\s*\(\s*\"?CLK\"?\s*\)", body)
    if not pin:
        sys.exit(f"power breakdown: FAIL {cell} has no CLK pin")
    block = body[pin.end():body.find("\n    pin (", pin.end())]
    energies = []
    for power in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", block, re.S):
        rise = re.search(r"rise_power[^{]*\{.*?values \( \\?\s*\"([^\"]*)\"", power.group(1), re.S)
        fall = re.search(r"fall_power[^{]*\{.*?values \( \\?\s*\"([^\"]*)\"", power.group(1), re.S)
        if rise and fall:
            energies.append(float(rise.group(1).split(",")[0]) + float(fall.group(1).split(",")[0]))
    if not energies:
        sys.exit(f"power breakdown: FAIL no CLK power table read for {cell}")
    return sum(energies) / len(energies)


def group_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if PHYSICAL.match(name) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill and antenna"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("clkbuf_", "clkload")) or cell.startswith(CLOCK_GATES):
        return "clock network"
    if REGISTER.match(cell):
        return "fanout copies" if COPY.search(name.split("$")[0]) else "registers"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


OUTPUTS = ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def read_units(netlist):
    """Unit of each flat cell, from the first hierarchical net on its outputs, then on its inputs."""
    units = {}
    text = Path(netlist).read_text()
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = CONNECTION.findall(match.group(3))
        ordered = [net for pin, net in pins if pin in OUTPUTS] + [net for pin, net in pins if pin not in OUTPUTS]
        for net in ordered:
            net = net.lstrip("\\")
            if "." in net:
                units[name] = net.split(".")[0]
                break
    if not units:
        sys.exit(f"power breakdown: FAIL no cell of {netlist} reaches a hierarchical net")
    return units


def unit_of(name, units):
    if "." in name:
        return name.split(".")[0]
    return units.get(name, "top")


def kind_of(cell):
    return re.sub(r"_\d+$", "", cell.replace("sg13g2_", ""))


def table(title, totals, counts, grand, limit=None):
    lines = [title, "", f"{'':32} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}"]
    ordered = sorted(totals, key=lambda key: -totals[key][3])
    for key in ordered[:limit] if limit else ordered:
        internal, switching, leakage, total = totals[key]
        lines.append(f"{key:32} {counts[key]:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                     f"{leakage * 1e3:8.4f} {total * 1e3:9.3f} {100 * total / grand:5.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a power run")
    parser.add_argument("--activity", help="per-pin activity of the same run, to split the register clock pins")
    parser.add_argument("--liberty", help="typical Liberty for the clock-pin energy")
    parser.add_argument("--netlist", help="final netlist, to give flat cells the unit of the nets they drive")
    parser.add_argument("--kinds", type=int, default=20, help="cell kinds listed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    say(f"reading {args.instances}")
    rows = read_instances(args.instances)
    units = {}
    if args.netlist:
        say(f"reading {args.netlist}")
        units = read_units(args.netlist)
    grand = sum(row[5] for row in rows)

    # Sum by group, unit and cell kind
    sums = {what: defaultdict(lambda: [0.0, 0.0, 0.0, 0.0]) for what in ("group", "unit", "kind")}
    counts = {what: defaultdict(int) for what in sums}
    registers = []
    for name, cell, internal, switching, leakage, total in rows:
        for what, key in (("group", group_of(name, cell)), ("unit", unit_of(name, units)), ("kind", kind_of(cell))):
            entry = sums[what][key]
            for index, value in enumerate((internal, switching, leakage, total)):
                entry[index] += value
            counts[what][key] += 1
        if group_of(name, cell) in ("registers", "fanout copies"):
            registers.append((name, cell))

    lines = [f"Power of {args.instances}: {grand * 1e3:.3f} mW over {len(rows)} instances", ""]
    lines += table("By group", sums["group"], counts["group"], grand) + [""]

    # Clock-pin share of the registers, from the clock pins' own toggle rates
    if args.activity:
        if not args.liberty:
            sys.exit("power breakdown: FAIL --activity needs --liberty")
        say(f"reading {args.activity}")
        rates = read_activity(args.activity)
        energies = {}
        clock_w = 0.0
        missing = 0
        for name, cell in registers:
            rate = rates.get(f"{name}.CLK")
            if rate is None:
                missing += 1
                continue
            if cell not in energies:
                energies[cell] = clock_pin_energy(args.liberty, cell)
            clock_w += energies[cell] * 1e-12 * rate / 2
        if missing:
            sys.exit(f"power breakdown: FAIL {missing} register clock pins have no activity")
        lines.append(f"Register clock pins with the data held (from Liberty, at the smallest slew): "
                     f"{clock_w * 1e3:.3f} mW of the registers' and copies' "
                     f"{(sums['group']['registers'][3] + sums['group']['fanout copies'][3]) * 1e3:.3f} mW")
        lines.append("")

    lines += table("By unit", sums["unit"], counts["unit"], grand) + [""]
    lines += table(f"By cell kind, first {args.kinds}", sums["kind"], counts["kind"], grand, args.kinds)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not math.isfinite(grand) or grand <= 0:
        sys.exit("power breakdown: FAIL the total is not a positive power")


if __name__ == "__main__":
    main()
