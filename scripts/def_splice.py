#!/usr/bin/env python3
# Splice new routing into a routed DEF

import argparse
import re
import sys


def fail(message):
    print(f"splice: {message}", file=sys.stderr)
    sys.exit(1)


# Split the NETS section into entries, keeping the text around it
def read_nets(path):
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.find("END NETS", start.end())
    if not start or end < 0:
        fail(f"{path} has no NETS section")
    body = text[start.end():end]
    entries = {}
    order = []
    for entry in re.split(r"(?<=;)\n(?=\s*- )", body.rstrip("\n")):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            fail(f"{path}: unparsed net entry {entry[:60]}")
        entries[match.group(1)] = entry
        order.append(match.group(1))
    return text[:start.start()], text[end:], entries, order


def split_entry(entry):
    routed = entry.find("+ ROUTED")
    head = entry if routed < 0 else entry[:routed]
    routing = "" if routed < 0 else entry[routed + len("+ ROUTED"):]
    return head.rstrip(), routing.strip().rstrip(";").rstrip()


# Sum the length of the wire segments of a routing text, in DEF units
def wire_length(routing):
    total = 0
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", routing):
        x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF to splice into")
    parser.add_argument("routed", help="DEF of the session that routed the changed nets")
    parser.add_argument("--taps", required=True, help="nets that got a branch, one a line, name first")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    before, after, base, order = read_nets(arguments.base)
    _, _, routed, _ = read_nets(arguments.routed)
    branches = {}
    for line in open(arguments.taps):
        name = line.split("\t")[0]
        branches[name] = line.strip()
    changed = {name: entry for name, entry in routed.items() if "+ ROUTED" in entry}
    missing = [name for name in branches if name not in changed]
    if missing:
        fail(f"the branches of {missing} were not routed")

    # Take whole nets as routed, and add each branch to the old wiring
    added = 0
    replaced = 0
    extended = 0
    for name, entry in changed.items():
        if name in branches:
            head, routing = split_entry(entry)
            pins = [pin for pin in re.findall(r"\( (\S+ \S+) \)", head) if not pin.startswith("PIN ")]
            old_head, old_routing = split_entry(base[name])
            split = re.search(r"\s\+ ", old_head)
            joined = " ".join(f"( {pin} )" for pin in pins)
            if split:
                old_head = f"{old_head[:split.start()]} {joined}{old_head[split.start():]}"
            else:
                old_head = f"{old_head} {joined}"
            base[name] = f"{old_head}\n      + ROUTED {old_routing}\n      NEW {routing} ;"
            extended += 1
            print(f"splice: {name} gets a branch of {wire_length(routing) / arguments.dbu:.1f} um to "
                  f"{' '.join(pins)}")
        elif name in base:
            base[name] = entry
            replaced += 1
            print(f"splice: {name} routed again, {wire_length(split_entry(entry)[1]) / arguments.dbu:.1f} um")
        else:
            base[name] = entry
            order.append(name)
            added += 1
            print(f"splice: {name} added, {wire_length(split_entry(entry)[1]) / arguments.dbu:.1f} um")

    with open(arguments.output, "w") as file:
        file.write(before)
        file.write(f"NETS {len(order)} ;\n")
        for name in order:
            file.write(base[name] + "\n")
        file.write(after)
    print(f"splice: {replaced} nets routed again, {extended} given a branch, {added} new, "
          f"{len(order)} nets in {arguments.output}")


if __name__ == "__main__":
    main()
