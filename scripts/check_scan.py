#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import re
from collections import defaultdict
from pathlib import Path

import simulation
from check_floorplan import one, read_settings
from simulation import CheckError, ROOT, say

TAG = "check-scan"
CHAINS = 8
REGISTER_CHAIN = 7
SCAN_FLOPS = re.compile(r"sg13g2_sdfrbp")
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_chains(path):
    """Read the chain list: a header, then chain, order, instance and clock for each flip-flop."""
    members = defaultdict(dict)
    clocks = defaultdict(set)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or (number == 1 and words[:3] == ["chain", "order", "instance"]):
            continue
        if len(words) not in (3, 4) or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        chain, order = int(words[0]), int(words[1])
        if order in members[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} lists place {order} twice")
        members[chain][order] = words[2]
        if len(words) == 4:
            clocks[chain].add(words[3])
    missing = [chain for chain in range(CHAINS) if not members.get(chain)]
    extra = [chain for chain in members if not 0 <= chain < CHAINS]
    if missing or extra:
        raise CheckError(f"{path} must list chains 0 to {CHAINS - 1}: missing {missing}, unexpected {extra}")
    mixed = [chain for chain, names in clocks.items() if len(names) > 1]
    if mixed:
        raise CheckError(f"chains {mixed} cross clocks")
    gaps = [chain for chain, places in members.items() if sorted(places) != list(range(len(places)))]
    if gaps:
        raise CheckError(f"{path}: the places of chains {gaps} do not run from 0 without a gap")
    return [len(members[chain]) for chain in range(CHAINS)], members


def hold_to_netlist(text, members, spare_prefix):
    """Match the list with the netlist's scan flip-flops; a spare is off the list with a tied clock, or on it and clocked."""
    ties = {pins[TIES[master]] for _, master, _, pins in instances(text) if master in TIES}
    flops = {unescape(name): pins for _, master, name, pins in instances(text) if SCAN_FLOPS.match(master)}
    spares = {name for name in flops if name.startswith(spare_prefix)}
    listed = {name: chain for chain, places in members.items() for name in places.values()}
    unknown = [name for name in listed if name not in flops]
    if unknown:
        raise CheckError(f"{len(unknown)} listed flip-flops are not scan flip-flops of the netlist, such as {unknown[0]}")
    clock_tied = {name: flops[name].get("CLK") in ties | {"1'b0", "1'b1"} for name in spares}
    chained = [name for name in spares if name in listed and clock_tied[name]]
    if chained:
        raise CheckError(f"spare flip-flop {chained[0]} is listed on chain {listed[chained[0]]} with its clock tied")
    clocked = [name for name in spares if name not in listed and not clock_tied[name]]
    if clocked:
        raise CheckError(f"spare flip-flop {clocked[0]} is clocked from {flops[clocked[0]].get('CLK')}, not a tie")
    missing = sorted(name for name in flops if name not in spares and name not in listed)
    if missing:
        raise CheckError(f"{len(missing)} scan flip-flops outside '{spare_prefix}' are on no chain, "
                         f"such as {missing[0]}")
    used = [name for name in spares if name in listed]
    say(TAG, f"{len(listed)} listed flip-flops found in the netlist; {len(spares) - len(used)} spare flip-flops "
             f"({spare_prefix}*) off the chains with their clock pins tied, {len(used)} in use on a chain")


def unescape(name):
    return name.replace("\\", "")


def connect(instance_text, pin, net):
    if net.startswith("\\"):
        net += " "
    return re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net})", instance_text, count=1)


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(1), match.group(2).strip(), dict(PIN.findall(match.group(3)))


def stitch_for_test(netlist_text):
    """Stitch chains in a copy of an unstitched netlist, by clock domain and name."""
    gates = {}
    flops = []
    for match, master, name, pins in instances(netlist_text):
        if master.startswith("sg13g2_slgcp"):
            gates[pins["GCLK"]] = pins["CLK"]
        elif SCAN_FLOPS.match(master):
            flops.append((name, pins, match))
    domains = defaultdict(list)
    domain_of = {}
    for name, pins, match in flops:
        clock = gates.get(pins["CLK"], pins["CLK"])
        if clock not in ("clk", "reg_clk"):
            raise CheckError(f"test stitch: {name} is clocked by {clock}, which is neither clk nor reg_clk")
        domains[clock].append((name, pins, match))
        domain_of[name] = clock
    chains = [[] for _ in range(CHAINS)]
    main = sorted(domains["clk"], key=lambda item: item[0])
    size = -(-len(main) // REGISTER_CHAIN)
    for index in range(REGISTER_CHAIN):
        chains[index] = main[index * size:(index + 1) * size]
    chains[REGISTER_CHAIN] = sorted(domains["reg_clk"], key=lambda item: item[0])

    # Join each flop's scan input to the previous Q, and each chain end to its scan output buffer
    outputs = defaultdict(list)
    for match, master, name, pins in instances(netlist_text):
        if "X" in pins:
            outputs[pins["X"]].append(match)
    edits = {}
    listing = []
    for chain, members in enumerate(chains):
        previous = f"scan_in[{chain}]"
        for position, (name, pins, match) in enumerate(members):
            edits[match.start()] = (match, connect(match.group(0), "SCD", previous))
            previous = pins["Q"]
            listing.append(f"{chain}\t{position}\t{unescape(name)}\t{domain_of[name]}")
        ends = outputs[f"scan_out[{chain}]"]
        if len(ends) != 1:
            raise CheckError(f"test stitch: no single buffer drives scan_out[{chain}]")
        match = ends[0]
        edits[match.start()] = (match, connect(match.group(0), "A", previous))
    pieces = []
    cursor = 0
    for start in sorted(edits):
        match, replacement = edits[start]
        pieces.append(netlist_text[cursor:match.start()])
        pieces.append(replacement)
        cursor = match.end()
    pieces.append(netlist_text[cursor:])
    return "".join(pieces), "\n".join(["chain\torder\tinstance\tclock"] + listing) + "\n"


def break_chain(netlist_text, chain, members):
    """Tie the scan input of the middle flip-flop of one chain low, as a bad input."""
    order = sorted(members[chain])
    target = members[chain][order[len(order) // 2]]
    for match, master, name, pins in instances(netlist_text):
        if SCAN_FLOPS.match(master) and unescape(name) == target:
            say(TAG, f"break: tying the scan input of {target} low, in the middle of chain {chain}")
            replacement = connect(match.group(0), "SCD", "1'b0")
            return netlist_text[:match.start()] + replacement + netlist_text[match.end():]
    raise CheckError(f"break: {target} of chain {chain} is not in the netlist")


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a netlist and check that it leaves "
                    "after the chain's length.")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description, for its bench folder")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "place" / "xpic_cru_placed.v"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "place" / "xpic_cru_chains.txt"),
                        help="chain list: a header, then 'CHAIN ORDER INSTANCE CLOCK' for each flip-flop")
    parser.add_argument("--stitch-test", action="store_true",
                        help="stitch chains by domain and name in a copy of an unstitched netlist, to try the bench")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="tie the middle of this chain low in the copy, as a bad input that must fail")
    parser.add_argument("--eco-settings", default=str(ROOT / "flow" / "eco_settings.tcl"),
                        help="ECO settings, which give the name prefix of the spare cells")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"), help="work folder")
    parser.add_argument("--simulate", help="simulator command with {files} and {top}; default $SIMULATE")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    args = parser.parse_args()

    try:
        template = simulation.simulator_command(args.simulate)
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist = simulation.need_file(args.netlist, "netlist")
        text = netlist.read_text()
        flop_count = sum(1 for _, master, _, _ in instances(text) if SCAN_FLOPS.match(master))
        say(TAG, f"netlist {netlist}, {flop_count} scan flip-flops")
        spare_prefix = one(read_settings(simulation.need_file(args.eco_settings, "ECO settings")), "spare_prefix")

        # Take the chains from the layout, or stitch a test copy
        if args.stitch_test:
            text, listing = stitch_for_test(text)
            chains_path = work / "test_chains.txt"
            chains_path.write_text(listing)
            say(TAG, f"test stitch written to {work / 'stitched.v'} with its list {chains_path}")
        else:
            chains_path = Path(args.chains)
            if not chains_path.is_file():
                raise CheckError(f"{chains_path} is missing, so the chains are not stitched yet "
                                 "(--stitch-test tries the bench on a test stitch)")
        lengths, members = read_chains(chains_path)
        say(TAG, "chain lengths " + ", ".join(f"{chain}: {length}" for chain, length in enumerate(lengths)))
        hold_to_netlist(text, members, spare_prefix)
        if args.broken is not None:
            if not 0 <= args.broken < CHAINS:
                raise CheckError(f"--break takes a chain from 0 to {CHAINS - 1}")
            text = break_chain(text, args.broken, members)
        copy = work / "stitched.v"
        copy.write_text(text)

        # Simulate the shift with the kit's cells and the bench's own sequential models
        (work / "scan_lengths.svh").write_text(
            "// Chain lengths, generated by scripts/check_scan.py\n"
            f"localparam int SCAN_LENGTHS [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        primitives, cells = simulation.cell_models()
        file_list = simulation.write_file_list(
            work / "files.f",
            [copy] + simulation.memory_models()
            + [primitives, ROOT / "tb" / "scan_cells.v", simulation.design_bench(args.design, "scan_shift_tb.sv")],
            include_dirs=[work], defines=["FUNCTIONAL"], libraries=[cells])
        code, lines = simulation.run_simulation(template, file_list, "scan_shift_tb", work / "simulation.log", TAG,
                                                args.timeout, progress=r"^(shift|MEASURE|SCAN)")
    except CheckError as error:
        simulation.finish(TAG, False, str(error))

    # Compare the measured lengths with the list
    measured = {}
    for line in lines:
        if match := re.match(r"MEASURE chain (\d+) length (\d+)$", line):
            measured[int(match.group(1))] = int(match.group(2))
    failures = [line.removeprefix("SCAN ERROR ") for line in lines if line.startswith("SCAN ERROR")]
    print(f"\n{'Chain':>5} {'Listed':>7} {'Shifted':>8}", flush=True)
    for chain, length in enumerate(lengths):
        value = measured.get(chain)
        print(f"{chain:>5} {length:>7} {value if value is not None else '-':>8}")
        if value is None:
            if not any(text.startswith(f"chain {chain}:") for text in failures):
                failures.append(f"chain {chain} not measured")
        elif value != length:
            failures.append(f"chain {chain} shifts in {value} cycles, the list gives {length}")
    if code != 0:
        failures.insert(0, f"simulator exit code {code}")
    print(flush=True)
    if failures:
        simulation.finish(TAG, False, "; ".join(failures))
    simulation.finish(TAG, True, f"{CHAINS} chains, {sum(lengths)} flip-flops, every pattern leaves after its chain's length")


if __name__ == "__main__":
    simulation.guard(TAG, main)
