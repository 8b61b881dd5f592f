#!/usr/bin/env python3
"""Scan chain view check"""

import argparse
import re
import sys

from check_floorplan import Check, one, read_chains, read_settings

HEADER = re.compile(r"chain (\d+) in (\S+) out (\S+) clock (\S+) length (\d+)")
MEMBER = re.compile(r"(\d+) (\S+)")
CUT = 10


class ViewError(Exception):
    pass


def read_view(path):
    """Read the view into a list of chains, each a dict with its ports, clock, length and flip-flops."""
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if header := HEADER.fullmatch(line):
                index, scan_in, scan_out, clock, length = header.groups()
                chains.append({"index": int(index), "in": scan_in, "out": scan_out, "clock": clock,
                               "length": int(length), "flops": []})
            elif (member := MEMBER.fullmatch(line)) and chains:
                chain = chains[-1]
                if int(member.group(1)) != len(chain["flops"]):
                    raise ViewError(f"{path}:{number}: position {member.group(1)} where "
                                    f"{len(chain['flops'])} is due in chain {chain['index']}")
                chain["flops"].append(member.group(2))
            else:
                raise ViewError(f"{path}:{number}: line not understood: {line}")
    if not chains:
        raise ViewError(f"{path} holds no chain")
    return chains


def write_view(chains, comments, path):
    with open(path, "w") as file:
        file.writelines(comments)
        for chain in chains:
            file.write(f"chain {chain['index']} in {chain['in']} out {chain['out']} clock {chain['clock']} "
                       f"length {chain['length']}\n")
            file.writelines(f"{position} {name}\n" for position, name in enumerate(chain["flops"]))


def check(args):
    print(f"check_chain_view: {args.view} against {args.chains}")
    settings = read_settings(args.settings)
    domains = settings["scan_chains"]
    wanted = [clock for clock, count in zip(domains[::2], domains[1::2]) for _ in range(int(count))]
    try:
        view = read_view(args.view)
        listed = read_chains(args.chains)
    except (OSError, ValueError, ViewError) as error:
        print(f"check_chain_view: FAIL {error}")
        return 1
    result = Check()

    indices = [chain["index"] for chain in view]
    result.item(indices == list(range(len(wanted))) and sorted(listed) == indices,
                f"chains {indices} in the view, {sorted(listed)} in the list, {len(wanted)} wanted")
    for chain in view:
        index = chain["index"]
        rows = listed.get(index, [])
        names = [row[1] for row in rows]
        clocks = sorted({row[2] for row in rows})
        ports = f"{one(settings, 'scan_in_port')}[{index}]", f"{one(settings, 'scan_out_port')}[{index}]"
        result.item((chain["in"], chain["out"]) == ports,
                    f"chain {index}: from {chain['in']} to {chain['out']}, wanted {ports[0]} to {ports[1]}")
        expected = wanted[index] if index < len(wanted) else "none"
        result.item(clocks == [chain["clock"]] and chain["clock"] == expected,
                    f"chain {index}: on {chain['clock']}, {'/'.join(clocks) or 'none'} in the list, "
                    f"{expected} wanted")
        result.item(chain["length"] == len(chain["flops"]) == len(names),
                    f"chain {index}: length {chain['length']} with {len(chain['flops'])} flip-flops, "
                    f"{len(names)} in the list")
        moved = [(position, name, names[position]) for position, name in enumerate(chain["flops"])
                 if position < len(names) and name != names[position]]
        result.item(not moved, f"chain {index}: flip-flops in the order of the list"
                    + (f", but position {moved[0][0]} holds {moved[0][1]} where the list has {moved[0][2]}"
                       if moved else ""))

    if result.failures:
        print(f"check_chain_view: FAIL {result.failures} failed")
        return 1
    total = sum(len(chain["flops"]) for chain in view)
    print(f"check_chain_view: PASS {len(view)} chains, {total} flip-flops, as the list has them")
    return 0


def break_view(args):
    """Write a copy of the view with one fault in chain 0."""
    with open(args.view) as file:
        comments = [line for line in file if line.startswith("#")]
    chains = read_view(args.view)
    chain = chains[0]
    if len(chain["flops"]) <= CUT:
        raise ViewError(f"chain {chain['index']} is too short to break")
    if args.fault == "swap":
        middle = len(chain["flops"]) // 2
        flops = chain["flops"]
        flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
        print(f"check_chain_view: swapped positions {middle} and {middle + 1} of chain {chain['index']}")
    else:
        chain["flops"] = chain["flops"][:-CUT]
        chain["length"] = len(chain["flops"])
        print(f"check_chain_view: cut chain {chain['index']} short by its last {CUT} flip-flops")
    write_view(chains, comments, args.output)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the scan chain view to the chain list of the flow.")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="compare the view with the chain list")
    checking.add_argument("view")
    checking.add_argument("--chains", required=True, help="chain list written by the flow")
    checking.add_argument("--settings", default="flow/settings.tcl")
    breaking = commands.add_parser("break", help="write a bad copy of the view")
    breaking.add_argument("view")
    breaking.add_argument("fault", choices=["swap", "cut"])
    breaking.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else break_view(args)
    except ViewError as error:
        print(f"check_chain_view: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
