#!/usr/bin/env python3
"""Floorplan check of a placed xpic_cru."""

import argparse
import math
import os
import re
import subprocess
import sys
import tomllib

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def read_settings(path, sources=None):
    """Read the settings; for each name in sources, note the file that set it last."""
    traces = "".join(
        f"trace add variable ::{name} write {{apply {{{{args}} {{set ::setting_source({name}) [info script]}}}}}}\n"
        for name in sources or {})
    script = (
        traces
        + f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl_* $name]} continue\n"
        "  if {$name in {argc argv argv0 auto_path errorCode errorInfo name}} continue\n"
        "  puts \"$name\\t[join [set $name] \\x1f]\"\n"
        "}\n"
        "foreach name [array names setting_source] {\n"
        "  puts \"source $name\\t$setting_source($name)\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name.startswith("source ") and sources is not None:
            sources[name.split()[1]] = value
            continue
        settings[name] = value.split("\x1f") if value else []
    return settings


def one(settings, name):
    return settings[name][0]


def number(settings, name, index=0):
    return float(settings[name][index])


def pin_bits(names):
    bits = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            bits += [f"{base}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            bits.append(name)
    return bits


def read_lef(path, macros, sites):
    text = open(path).read()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", match.group(2))
        sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = []
        directions = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                x1, y1, x2, y2 = map(float, rect.groups())
                pins.append(((x1 + x2) / 2, (y1 + y2) / 2))
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                        "directions": directions}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = map(int, row.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    design["rows"] = rows

    components = []
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orient))
        else:
            components.append((statement.split()[1], statement.split()[2], None, None, None))
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place is None:
                    shapes.append((layer, None))
                    continue
                px, py = int(place.group(1)), int(place.group(2))
                centre = (px + (int(x1) + int(x2)) / 2) / scale, (py + (int(y1) + int(y2)) / 2) / scale
                shapes.append((layer, centre))
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                      "direction": direction.group(1) if direction else "INOUT"}
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append([int(value) / scale for value in rect])
    design["blockages"] = blockages

    connections = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        connections[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    design["connections"] = connections

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1))) if special else set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", nets.group(1))) if nets else set()
    return design


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    """Connections of the placed design, with each pin's direction from LEF."""

    def __init__(self, design, masters):
        self.masters = {unescape(c[0]): c[1] for c in design["components"]}
        self.cell_pins = {name: masters[master]["directions"] for name, master in self.masters.items()
                          if master in masters}
        self.inputs = {unescape(name) for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}
        self.connections = design["connections"]
        self.net_of = {}
        for net, pins in self.connections.items():
            for pin in pins:
                self.net_of[pin] = net

    def driver(self, net):
        for inst, pin in self.connections.get(net, []):
            if pin in self.inputs if inst == "PIN" else self.cell_pins.get(inst, {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def pin_driver(self, inst, pin):
        net = self.net_of.get((inst, pin))
        return self.driver(net) if net else None

    def through_buffers(self, inst, pin, buffers, inverters):
        """Follow the driver of a pin back through buffers and pairs of inverters."""
        inverted = False
        for _ in range(200):
            source = self.pin_driver(inst, pin)
            if source is None or source[0] == "PIN":
                break
            master = self.masters[source[0]]
            if re.fullmatch(inverters, master):
                inverted = not inverted
            elif not re.fullmatch(buffers, master):
                break
            inst, pin = source[0], "A"
        return None if inverted else source


def trace_clock(netlist, inst, clock_cells):
    """Follow a register's clock pin back to a port through buffers, inverters and clock gates."""
    pin = "CLK"
    for _ in range(200):
        source = netlist.pin_driver(inst, pin)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
        if not re.fullmatch(clock_cells, netlist.masters[inst]):
            return None
        pin = "CLK" if "CLK" in netlist.cell_pins[inst] else "A"
    return None


def tied(netlist, inst, pin):
    source = netlist.pin_driver(inst, pin)
    return source is not None and source[0] != "PIN" and re.fullmatch(r"sg13g2_tie(lo|hi)", netlist.masters[source[0]])


def trace_chain(netlist, index, settings, scan_cells, buffers, inverters):
    """Walk chain index from its scan output back to its scan input."""
    scan_in = f"{one(settings, 'scan_in_port')}[{index}]"
    scan_out = f"{one(settings, 'scan_out_port')}[{index}]"
    test_mode = one(settings, "test_mode_port")
    gate = netlist.through_buffers("PIN", scan_out, buffers, inverters)
    family = one(settings, "scan_out_gate").rpartition("_")[0]
    if gate is None or gate[0] == "PIN" or netlist.masters[gate[0]].rpartition("_")[0] != family:
        return None, f"{scan_out} is not driven by a {family} gate"
    sources = {pin: netlist.through_buffers(gate[0], pin, buffers, inverters) for pin in ("A", "B")}
    gated = [pin for pin, source in sources.items() if source == ("PIN", test_mode)]
    if len(gated) != 1:
        return None, f"the gate on {scan_out} is not enabled by {test_mode}"
    source = sources["B" if gated == ["A"] else "A"]
    order = []
    while source is not None and source[0] != "PIN":
        inst, pin = source
        if netlist.masters[inst] not in scan_cells or pin != "Q" or inst in order:
            return None, f"{scan_out} traces back to {inst}/{pin} ({netlist.masters[inst]})"
        order.append(inst)
        source = netlist.through_buffers(inst, "SCD", buffers, inverters)
    if source != ("PIN", scan_in):
        return None, f"the chain into {scan_out} does not start at {scan_in}"
    return order[::-1], ""


def read_chains(path):
    chains = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["chain", "order", "instance", "clock"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in file:
            chain, order, instance, clock = line.split("\t")
            chains.setdefault(int(chain), []).append((int(order), instance, clock.strip()))
    return {chain: sorted(rows) for chain, rows in chains.items()}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(macro, orient):
    width, height = macro["size"]
    sides = set()
    for x, y in macro["pins"]:
        if orient in ("FS", "S"):
            y = height - y
        if orient in ("FN", "S"):
            x = width - x
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        sides.add(min(distances, key=distances.get))
    return sides


def memory_places(settings, design, masters):
    """Box, west-east anchor and edge of each memory whose pattern matches one placed macro."""
    macros = [c for c in design["components"] if c[1] in settings["memory_cells"] and c[2] is not None]
    entries = settings["memories"]
    places = {}
    for index in range(0, len(entries), 5):
        memory, pattern, _, across, along = entries[index:index + 5]
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [c for c in macros if regex.match(c[0])]
        if len(found) == 1 and found[0][1] in masters:
            _, master, x, y, _ = found[0]
            width, height = masters[master]["size"]
            places[memory] = ([x, y, x + width, y + height], across, along)
    return places


def rowless_zones(settings, places, core):
    """Parts of the core that the floorplan leaves without rows.

    These are the memories with their keep-outs, the closed channel between
    two memories on one edge, and a gap narrower than memory_gap_closed,
    each drawn as flow/floorplan.tcl draws it.
    """
    keepout = number(settings, "memory_keepout")
    closed_gap = number(settings, "memory_gap_closed")
    zones = [[box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout]
             for box, _, _ in places.values()]
    for box, across, along in places.values():
        if across in places:
            east = places[across][0]
            if along == "north":
                zones.append([box[2], min(box[1], east[1]), east[0], core[3]])
            else:
                zones.append([box[2], core[1], east[0], max(box[3], east[3])])
        for other, _, other_along in places.values():
            gap = other[0] - box[2]
            if other_along != along or gap <= 0 or gap >= closed_gap:
                continue
            if along == "north":
                zones.append([box[2], min(box[1], other[1]) - keepout, other[0], core[3]])
            else:
                zones.append([box[2], core[1], other[0], max(box[3], other[3]) + keepout])
    return zones


def row_span(core, zones, site):
    """Box of the core's row slots that keep at least one site clear of every zone."""
    width, height = site
    epsilon = 1e-6
    span = None
    for band in range(round((core[3] - core[1]) / height)):
        low, high = core[1] + band * height, core[1] + (band + 1) * height
        free = [(core[0], core[2])]
        for zone in zones:
            if zone[1] < high - epsilon and zone[3] > low + epsilon:
                free = [piece for start, end in free
                        for piece in ((start, min(end, zone[0])), (max(start, zone[2]), end))
                        if piece[1] - piece[0] > epsilon]
        for start, end in free:
            start = core[0] + math.ceil((start - core[0]) / width - epsilon) * width
            end = core[0] + math.floor((end - core[0]) / width + epsilon) * width
            if end - start < width - epsilon:
                continue
            if span is None:
                span = [start, low, end, high]
            span = [min(span[0], start), min(span[1], low), max(span[2], end), max(span[3], high)]
    return span


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, passed, message):
        print(f"  {'pass' if passed else 'FAIL'}  {message}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/xpic_cru.limits.toml")
    parser.add_argument("--chains", help="scan chain list; default xpic_cru_chains.txt beside the DEF")
    parser.add_argument("--eco-settings", default="flow/eco_settings.tcl",
                        help="ECO settings, which give the name prefix of the spare cells")
    args = parser.parse_args()
    chains_file = args.chains or os.path.join(os.path.dirname(args.def_file), "xpic_cru_chains.txt")

    layout_settings = os.environ.get("LAYOUT_SETTINGS", "").split()
    reading = args.settings + (f" with {' '.join(layout_settings)}" if layout_settings else "")
    print(f"check_floorplan: reading {reading}, {args.eco_settings}, {args.limits} and {args.def_file}")
    sources = {"utilization_range": None}
    settings = read_settings(args.settings, sources)
    spare_prefix = one(read_settings(args.eco_settings), "spare_prefix")
    limits = tomllib.load(open(args.limits, "rb"))
    masters = {}
    sites = {}
    for lef in [one(settings, "cell_lef")] + settings["macro_lefs"]:
        read_lef(lef, masters, sites)
    design = read_def(args.def_file)
    check = Check()
    tolerance = 0.01

    # Die and core
    print("die and core")
    margin_x, margin_y = number(settings, "core_margin", 0), number(settings, "core_margin", 1)
    core = [margin_x, margin_y,
            margin_x + number(settings, "core_width"), margin_y + number(settings, "core_height")]
    die = [0.0, 0.0, core[2] + margin_x, core[3] + margin_y]
    check.item(all(abs(a - b) < tolerance for a, b in zip(design["die"], die)),
               f"die {design['die'][2]:.2f} x {design['die'][3]:.2f} um, settings {die[2]:.2f} x {die[3]:.2f} um")
    # Rows against the core
    # An edge band that memories, keep-outs and closed gaps cover from end to
    # end holds no rows, as under the compact build's south memories.
    rows = design["rows"]
    site = sites[one(settings, "site")]
    row_box = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
               max(r[1] for r in rows) + site[1]]
    span = row_span(core, rowless_zones(settings, memory_places(settings, design, masters), core), site) or core
    rows_at = f"rows span ({row_box[0]:.2f}, {row_box[1]:.2f}) to ({row_box[2]:.2f}, {row_box[3]:.2f}), the core"
    bands = {"south": round((span[1] - core[1]) / site[1]), "north": round((core[3] - span[3]) / site[1])}
    closed = [f"{count} rows in the {edge}" for edge, count in bands.items() if count > 0]
    closed += [f"{width:.2f} um in the {edge}" for edge, width in
               (("west", span[0] - core[0]), ("east", core[2] - span[2])) if width > tolerance]
    spanned = all(abs(a - b) < tolerance for a, b in zip(row_box, span))
    if closed:
        rows_at += f" less {' and '.join(closed)} that memories, keep-outs and closed gaps cover end to end"
        if not spanned:
            rows_at += f", wanted ({span[0]:.2f}, {span[1]:.2f}) to ({span[2]:.2f}, {span[3]:.2f})"
    check.item(spanned, rows_at)
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    check.item(abs(ratio - 1.5) < 0.01, f"core aspect {ratio:.3f} (3:2, long side west to east)")

    # Utilization
    print("utilization")
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    fillers = set(settings["fill_cells"])
    for name, master, x, _, _ in design["components"]:
        if master not in masters:
            check.item(False, f"{name}: no LEF view of {master}")
            continue
        width, height = masters[master]["size"]
        if master in fillers:
            continue
        if master in settings["memory_cells"]:
            macro_area += width * height
        else:
            cell_area += width * height
        if x is None:
            unplaced.append(name)
    check.item(not unplaced, f"{len(unplaced)} components unplaced {unplaced[:5]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = number(settings, "utilization_range", 0), number(settings, "utilization_range", 1)
    check.item(low <= utilization <= high,
               f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
               f"core {core_area:.0f} um2, fill cells aside), allowed {low:g} to {high:g}% "
               f"by {sources['utilization_range']}")

    # Memories: place, orientation and pin edge
    print("memories")
    entries = settings["memories"]
    boxes = {}
    macro_components = [c for c in design["components"] if c[1] in settings["memory_cells"]]
    channel = number(settings, "memory_channel")
    for index in range(0, len(entries), 5):
        memory, pattern, orient, across, along = entries[index:index + 5]
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [c for c in macro_components if regex.match(c[0])]
        if len(found) != 1:
            check.item(False, f"{memory}: '{pattern}' matches {len(found)} macros")
            continue
        name, master, x, y, placed_orient = found[0]
        width, height = masters[master]["size"]
        if across == "west":
            expect_x = core[0]
        elif across == "east":
            expect_x = core[2] - width
        elif across in boxes:
            expect_x = boxes[across][0] - channel - width
        else:
            expect_x = None
        expect_y = core[1] if along == "south" else core[3] - height
        boxes[memory] = [x, y, x + width, y + height]
        check.item(expect_x is not None and abs(x - expect_x) < tolerance and abs(y - expect_y) < tolerance,
                   f"{memory} {name} at ({x:.2f}, {y:.2f}), {along} edge, {across}")
        check.item(placed_orient == ORIENTATIONS[orient], f"{memory} orientation {placed_orient} ({orient})")
        facing = "north" if along == "south" else "south"
        sides = pin_side(masters[master], placed_orient)
        check.item(sides == {facing}, f"{memory} pins face {'/'.join(sorted(sides))}, towards the core ({facing})")
    check.item(len(boxes) == len(macro_components),
               f"{len(macro_components)} memories in the design, {len(boxes)} in the settings")

    # Channels between memories
    print("channels")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            check.item(gap >= channel - tolerance,
                       f"{names[first]} to {names[second]}: {gap:.2f} um (at least {channel:.0f})")

    # Keep-outs and blockages
    print("keep-outs")
    keepout = number(settings, "memory_keepout")
    zones = [[box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout] for box in boxes.values()]
    zones += design["blockages"]
    intruders = []
    outside = []
    for name, master, x, y, _ in design["components"]:
        if master in settings["memory_cells"] or x is None or master not in masters:
            continue
        width, height = masters[master]["size"]
        box = [x, y, x + width, y + height]
        if any(overlap(box, zone) for zone in zones):
            intruders.append(name)
        if box[0] < core[0] - tolerance or box[1] < core[1] - tolerance or \
                box[2] > core[2] + tolerance or box[3] > core[3] + tolerance:
            outside.append(name)
    check.item(not intruders, f"{len(intruders)} cells within {keepout:.0f} um of a memory or on a blockage "
               f"{intruders[:5]}")
    check.item(not outside, f"{len(outside)} cells outside the core {outside[:5]}")

    # Pins: sides, order and pitch
    print("pins")
    vertical, horizontal = one(settings, "pin_layer_vertical"), one(settings, "pin_layer_horizontal")
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = []
    for edge in ("west", "east", "north", "south"):
        bits = pin_bits(settings[f"pins_{edge}"])
        listed += bits
        layer = horizontal if edge in ("west", "east") else vertical
        positions = []
        for bit in bits:
            shapes = signal_pins.get(bit, {}).get("shapes", [])
            if len(shapes) != 1 or shapes[0][1] is None:
                check.item(False, f"{edge} pin {bit} has {len(shapes)} placed shapes")
                continue
            shape_layer, (x, y) = shapes[0]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            if side != edge or distances[side] > 1.0 or shape_layer != layer:
                check.item(False, f"{bit} on the {side} edge on {shape_layer}, wanted {edge} on {layer}")
            positions.append((bit, x, y))
        along = [p[2] for p in positions] if edge in ("west", "east") else [p[1] for p in positions]
        steps = [b - a for a, b in zip(along, along[1:])]
        if edge in ("west", "east"):
            steps = [-step for step in steps]
        pitch = number(settings, f"pin_pitch_{edge}")
        direction = "north to south" if edge in ("west", "east") else "west to east"
        disorder = [f"{a[0]} before {b[0]}" for a, b, step in zip(positions, positions[1:], steps) if step <= 0]
        check.item(len(positions) == len(bits) and not disorder,
                   f"{edge}: {len(positions)} of {len(bits)} pins placed, {direction}"
                   + (f", out of order: {', '.join(disorder[:3])}" if disorder else ""))
        off_pitch = [f"{a[0]} to {b[0]} {step:.2f} um" for a, b, step in zip(positions, positions[1:], steps)
                     if abs(step - pitch) > 0.5]
        check.item(not off_pitch, f"{edge}: pitch {pitch} um"
                   + (f", but {', '.join(off_pitch[:3])}" if off_pitch else ""))
        if edge == "north" and positions:
            north_macros = [box for box in boxes.values() if box[3] > core[3] - tolerance]
            limit = min(box[0] for box in north_macros) - keepout if north_macros else die[2]
            last = max(p[1] for p in positions)
            check.item(last <= limit, f"north pins end at x = {last:.2f} um, clear of the memories ({limit:.2f})")
        if edge == "south" and positions:
            middle = (die[0] + die[2]) / 2
            spread = max(abs(p[1] - middle) for p in positions)
            check.item(spread <= pitch * len(bits),
                       f"south pins within {spread:.2f} um of the centre x = {middle:.2f} um")
    extra = sorted(set(signal_pins) - set(listed))
    check.item(not extra, f"{len(extra)} ports not in the settings {extra[:5]}")

    # Routing layers
    print("routing layers")
    top_signal = settings["signal_layers"][-1]
    top_supply = settings["strap_top"][0]
    check.item(top_signal == limits["routing"]["top_layer"],
               f"top signal layer {top_signal} ({limits['routing']['top_layer']} by the limits)")
    check.item(top_supply == limits["routing"]["top_supply_layer"],
               f"supply pin layer {top_supply} ({limits['routing']['top_supply_layer']} by the limits)")
    allowed_signal = METALS[:METALS.index(limits["routing"]["top_layer"]) + 1]
    allowed_supply = METALS[:METALS.index(limits["routing"]["top_supply_layer"]) + 1]
    high_pins = [name for name, pin in signal_pins.items()
                 if any(layer not in allowed_signal for layer, _ in pin["shapes"])]
    check.item(not high_pins, f"{len(high_pins)} signal pins above {allowed_signal[-1]} {high_pins[:5]}")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer, _ in pin["shapes"]}
    check.item(supply_layers == {top_supply}, f"supply pins on {sorted(supply_layers)}")
    grid_layers = {layer for layer in design["special_layers"] if layer in METALS}
    check.item(grid_layers <= set(allowed_supply), f"grid on {sorted(grid_layers, key=METALS.index)}")
    wire_layers = {layer for layer in design["net_layers"] if layer in METALS}
    check.item(wire_layers <= set(allowed_signal), f"signal wires on {sorted(wire_layers, key=METALS.index)}")

    # Scan flip-flops
    print("scan")
    twins = dict(zip(settings["scan_twins"][::2], settings["scan_twins"][1::2]))
    plain = [c[0] for c in design["components"] if c[1] in twins]
    scan = [c[0] for c in design["components"] if c[1] in twins.values()]
    check.item(not plain and scan, f"{len(scan)} scan flip-flops, {len(plain)} plain ones {plain[:5]}")

    # Scan chains: traced in the design and held to the chain list
    print(f"scan chains, against {chains_file}")
    netlist = Netlist(design, masters)
    scan_cells = set(twins.values())
    buffers = r"sg13g2_(buf|dlygate4sd\d)_\d+"
    inverters = r"sg13g2_inv_\d+"
    clock_cells = r"sg13g2_(buf|inv)_\d+|sg13g2_s?lgcp_1"
    domains = settings["scan_chains"]
    wanted = [clock for clock, count in zip(domains[::2], domains[1::2]) for _ in range(int(count))]
    try:
        listed = read_chains(chains_file)
    except (OSError, ValueError) as error:
        check.item(False, f"chain list: {error}")
        listed = {}
    check.item(sorted(listed) == list(range(len(wanted))),
               f"{len(listed)} chains listed, {len(wanted)} wanted ({', '.join(sorted(set(wanted)))})")
    first_stage = re.compile("^" + re.escape(one(settings, "sync_first_stages")).replace(r"\*", ".*") + "$")
    on_chain = {}
    lengths = {}
    for index, clock in enumerate(wanted):
        order, fault = trace_chain(netlist, index, settings, scan_cells, buffers, inverters)
        if order is None:
            check.item(False, f"chain {index}: {fault}")
            continue
        rows = listed.get(index, [])
        check.item([row[1] for row in rows] == order and [row[0] for row in rows] == list(range(len(rows))),
                   f"chain {index}: {len(order)} flip-flops from scan_in[{index}] to scan_out[{index}], "
                   f"as listed ({len(rows)})")
        clocks = {}
        for inst in order:
            clocks.setdefault(trace_clock(netlist, inst, clock_cells), []).append(inst)
            on_chain[inst] = on_chain.get(inst, 0) + 1
        stray = [inst for port, insts in clocks.items() if port != clock for inst in insts]
        named = {row[2] for row in rows}
        check.item(not stray and named <= {clock},
                   f"chain {index}: every flip-flop on {clock}, listed as {'/'.join(sorted(named)) or 'none'}"
                   + (f", but {len(stray)} not, such as {stray[0]} on {trace_clock(netlist, stray[0], clock_cells)}"
                      if stray else ""))
        check.item(bool(order) and not first_stage.match(order[-1]),
                   f"chain {index} ends on {order[-1] if order else 'nothing'}, not a synchronizer first stage")
        lengths.setdefault(clock, []).append(len(order))
    for clock, counts in lengths.items():
        check.item(max(counts) - min(counts) <= 1,
                   f"{len(counts)} chains on {clock} balanced: {min(counts)} to {max(counts)} flip-flops")
    # Spare flip-flops alone may stay off the chains, and only with a tied clock
    # A spare that an ECO takes into use is clocked and appended to a chain.
    spares = [unescape(name) for name in scan if unescape(name).startswith(spare_prefix)]
    stitched = [unescape(name) for name in scan if not unescape(name).startswith(spare_prefix)]
    missing = [name for name in stitched if name not in on_chain]
    repeated = [name for name, count in on_chain.items() if count > 1]
    check.item(not missing and not repeated,
               f"{len(stitched) - len(missing)} of {len(stitched)} scan flip-flops on a chain, {len(repeated)} twice"
               + (f", missing {missing[0]}" if missing else ""))
    tied_clock = {name: tied(netlist, name, "CLK") for name in spares}
    used = [name for name in spares if name in on_chain and not tied_clock[name]]
    chained = [name for name in spares if name in on_chain and tied_clock[name]]
    clocked = [name for name in spares if name not in on_chain and not tied_clock[name]]
    check.item(not chained and not clocked,
               f"{len(spares) - len(used)} spare flip-flops ({spare_prefix}*) off the chains, clock pins tied, "
               f"{len(used)} in use on a chain and clocked"
               + (f", but {chained[0]} is on a chain with its clock tied" if chained else "")
               + (f", but {clocked[0]} is clocked from net {netlist.net_of.get((clocked[0], 'CLK'))}"
                  if clocked else ""))

    if check.failures:
        print(f"check_floorplan: {check.failures} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
