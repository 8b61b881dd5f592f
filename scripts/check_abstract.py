#!/usr/bin/env python3
"""Abstract read-back check"""

import argparse
import re
from pathlib import Path

from pin_order import DefError, parse_pin, place_shape, read_def
from power_sources import read_straps
from simulation import finish, guard

TAG = "check-abstract"


def read_listing(path):
    """Read the macro as the layout tool listed it after read_lef."""
    listing = {"pins": {}, "obstructions": [], "end": None}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["macro"]:
            fields = dict(zip(words[2::2], words[3::2]))
            listing["units"] = int(fields["units"])
            listing["size"] = (int(words[-2]), int(words[-1]))
            listing["origin"] = (int(words[words.index("origin") + 1]), int(words[words.index("origin") + 2]))
        elif words[:1] == ["pin"]:
            listing["pins"][words[1]] = {"use": words[3], "direction": words[5], "ports": [[] for _ in
                                                                                         range(int(words[7]))]}
        elif words[:1] == ["shape"]:
            listing["pins"][words[1]]["ports"][int(words[2])].append((words[3], tuple(map(int, words[4:8]))))
        elif words[:1] == ["obstruction"]:
            listing["obstructions"].append((words[1], tuple(map(int, words[2:6]))))
        elif words[:1] == ["end"]:
            listing["end"] = dict(zip(words[1::2], map(int, words[2::2])))
        else:
            raise ValueError(f"line not understood in {path}: {line}")
    if listing["end"] is None or "units" not in listing:
        raise ValueError(f"{path} is cut short")
    return listing


def read_layout(def_path, dbu, supply_layer):
    """Read the pins and the supply straps of the final layout, in the abstract's units."""
    units, die, statements = read_def(def_path)

    def scale(box):
        return tuple(round(value * dbu / units) for value in box)

    signals = {}
    supplies = {}
    for statement in statements:
        pin = parse_pin(statement)
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            ports = []
            for port in pin["ports"]:
                if "place" not in port:
                    raise DefError(f"supply pin {pin['name']} has a port that is not placed")
                ports += [(layer, scale(box)) for layer, box in
                          (place_shape(shape, port["place"]) for shape in port["shapes"])]
            supplies[pin["name"]] = {"use": pin["use"], "ports": ports}
        else:
            if "place" not in pin:
                raise DefError(f"pin {pin['name']} is not placed")
            shapes = [(layer, scale(box)) for layer, box in
                      (place_shape(shape, pin["place"]) for shape in pin["shapes"])]
            signals[pin["name"]] = {"direction": pin.get("direction", ""), "shapes": shapes}
    straps = {}
    for net, found in read_straps(def_path, supply_layer).items():
        straps[net] = [(supply_layer, (round((x - width / 2) * dbu), round(min(y0, y1) * dbu),
                                       round((x + width / 2) * dbu), round(max(y0, y1) * dbu)))
                       for x, y0, y1, width in found]
    return scale(die), signals, supplies, straps


def union_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    total = 0
    for left, right in zip(edges, edges[1:]):
        covered = 0
        reach = None
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += covered * (right - left)
    return total


def overlaps(first, second):
    found = []
    for a in first:
        for b in second:
            if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                found.append((a, b))
    return found


def microns(box, dbu):
    return "(" + " ".join(f"{value / dbu:g}" for value in box) + ")"


def judge(listing, layout, log_lines, signal_layers, supply_layer):
    die, signals, supplies, straps = layout
    dbu = listing["units"]
    failures = []

    # Read warnings and size
    for line in log_lines:
        if re.search(r"\[(WARNING|ERROR)", line):
            failures.append(f"reading the abstract: {line.strip()}")
    if listing["origin"] != (0, 0) or die[:2] != (0, 0):
        failures.append("the abstract or the die does not start at the origin")
    if listing["size"] != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"abstract size {listing['size']} differs from the die {die}")

    # Signal pins, one shape each, as placed in the layout
    pins = listing["pins"]
    lef_signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(signals) - lef_signals)[:5]:
        failures.append(f"signal pin {name} of the layout is missing from the abstract")
    for name in sorted(lef_signals - set(signals))[:5]:
        failures.append(f"signal pin {name} of the abstract is not in the layout")
    for name in sorted(lef_signals & set(signals)):
        pin = pins[name]
        shapes = [shape for port in pin["ports"] for shape in port]
        if sorted(shapes) != sorted(signals[name]["shapes"]):
            failures.append(f"pin {name}: shapes {shapes} in the abstract, {signals[name]['shapes']} in the layout")
        if pin["direction"] != signals[name]["direction"]:
            failures.append(f"pin {name}: direction {pin['direction']} in the abstract, "
                            f"{signals[name]['direction']} in the layout")

    # Supply pins, one port for each strap
    counts = []
    for name in sorted(supplies):
        use = supplies[name]["use"]
        pin = pins.get(name)
        if pin is None:
            failures.append(f"supply pin {name} is missing from the abstract")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {name}: use {pin['use']} in the abstract, {use} in the layout")
        net_straps = sorted(straps.get(name, []))
        pin_shapes = sorted(supplies[name]["ports"])
        if not net_straps:
            failures.append(f"{name}: the layout has no {supply_layer} straps")
        if pin_shapes != net_straps:
            failures.append(f"{name}: the layout's pin shapes ({len(pin_shapes)}) differ from its "
                            f"{supply_layer} straps ({len(net_straps)})")
        ports = pin["ports"]
        single = [port[0] for port in ports if len(port) == 1]
        if len(single) != len(ports):
            failures.append(f"{name}: {len(ports) - len(single)} ports of the abstract hold more or less than one shape")
        if len(ports) != len(net_straps):
            failures.append(f"{name}: {len(ports)} straps in the abstract, {len(net_straps)} in the layout")
        for layer, box in sorted(set(net_straps) - set(single))[:5]:
            failures.append(f"{name}: strap {microns(box, dbu)} on {layer} has no port in the abstract")
        for layer, box in sorted(set(single) - set(net_straps))[:5]:
            failures.append(f"{name}: port {microns(box, dbu)} on {layer} is no strap of the layout")
        counts.append(f"{name} {len(ports)} straps")
    for name in sorted(set(pins) - lef_signals - set(supplies)):
        failures.append(f"supply pin {name} of the abstract is not in the layout")

    # Obstructions: each layer closed outside its pins, the chip's layers free
    pin_shapes = {}
    for pin in pins.values():
        for port in pin["ports"]:
            for layer, box in port:
                pin_shapes.setdefault(layer, []).append(box)
    obstructions = {}
    for layer, box in listing["obstructions"]:
        obstructions.setdefault(layer, []).append(box)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    layer_lines = []
    for layer in signal_layers + [supply_layer]:
        blocked = obstructions.get(layer, [])
        openings = pin_shapes.get(layer, [])
        crossing = overlaps(blocked, openings)
        if crossing:
            failures.append(f"{layer}: {len(crossing)} obstructions cover pin shapes, "
                            f"such as {microns(crossing[0][1], dbu)}")
        covered = union_area([(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
                              for box in blocked + openings])
        if covered != die_area:
            failures.append(f"{layer}: obstructions and pins cover {100.0 * covered / die_area:.4f}% of the die, "
                            f"not all of it")
        layer_lines.append(f"{layer}: {len(blocked)} obstructions, {len(openings)} pin shapes open")
    for layer in sorted((set(obstructions) | set(pin_shapes)) - set(signal_layers) - {supply_layer}):
        failures.append(f"{layer}: the abstract holds shapes on a layer that belongs to the chip")
    return failures, counts, layer_lines


def drop_strap(lef_path, net, output):
    """Write a copy of the abstract with the middle strap of one supply pin left out."""
    lines = Path(lef_path).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.split() == ["PIN", net])
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", net])
    ports = [index for index in range(start, end) if lines[index].split() == ["PORT"]]
    if not ports:
        raise ValueError(f"pin {net} of {lef_path} has no ports")
    first = ports[len(ports) // 2]
    last = next(index for index in range(first, end) if lines[index].split() == ["END"])
    dropped = " ".join(line.strip() for line in lines[first:last + 1] if line.split()[:1] == ["RECT"])
    Path(output).write_text("".join(lines[:first] + lines[last + 1:]))
    print(f"{TAG}: wrote {output} without the {net} strap {dropped}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold the block's abstract, as read back, to the final layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="compare the read-back listing with the layout")
    check.add_argument("def_file")
    check.add_argument("listing", help="listing written by flow/abstract_check.tcl")
    check.add_argument("--log", required=True, help="log of the read-back session")
    check.add_argument("--signal-layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    check.add_argument("--supply-layer", default="TopMetal1")
    broken = commands.add_parser("drop-strap", help="write a bad abstract with one strap left out")
    broken.add_argument("lef")
    broken.add_argument("net")
    broken.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.command == "drop-strap":
        drop_strap(args.lef, args.net, args.output)
        return

    print(f"{TAG}: reading {args.listing} against {args.def_file}", flush=True)
    try:
        listing = read_listing(args.listing)
        layout = read_layout(args.def_file, listing["units"], args.supply_layer)
        log_lines = Path(args.log).read_text().splitlines()
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        finish(TAG, False, str(error))
    failures, counts, layer_lines = judge(listing, layout, log_lines, args.signal_layers.split(","),
                                          args.supply_layer)
    for line in layer_lines:
        print(f"  {line}")
    signals = sum(1 for pin in listing["pins"].values() if pin["use"] == "SIGNAL")
    print(f"  {signals} signal pins, {', '.join(counts)} in the abstract")
    for failure in failures:
        print(f"  fault: {failure}")
    if failures:
        finish(TAG, False, f"{len(failures)} faults in the abstract")
    finish(TAG, True, f"every pin and strap of the layout is in the abstract, and every layer up to "
                      f"{args.supply_layer} is closed outside them")


if __name__ == "__main__":
    guard(TAG, main)
