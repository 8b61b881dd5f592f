#!/usr/bin/env python3
"""Floorplan check of a placed xpic_cru."""

import argparse
import re
import subprocess
import sys
import tomllib

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl_* $name]} continue\n"
        "  if {$name in {argc argv argv0 auto_path errorCode errorInfo name}} continue\n"
        "  puts \"$name\\t[join [set $name] \\x1f]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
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
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                x1, y1, x2, y2 = map(float, rect.groups())
                pins.append(((x1 + x2) / 2, (y1 + y2) / 2))
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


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
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append([int(value) / scale for value in rect])
    design["blockages"] = blockages

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1))) if special else set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", nets.group(1))) if nets else set()
    return design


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
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.settings}, {args.limits} and {args.def_file}")
    settings = read_settings(args.settings)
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
    rows = design["rows"]
    row_box = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
               max(r[1] for r in rows) + sites[one(settings, "site")][1]]
    check.item(all(abs(a - b) < tolerance for a, b in zip(row_box, core)),
               f"rows span ({row_box[0]:.2f}, {row_box[1]:.2f}) to ({row_box[2]:.2f}, {row_box[3]:.2f}), the core")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    check.item(abs(ratio - 1.5) < 0.01, f"core aspect {ratio:.3f} (3:2, long side west to east)")

    # Utilization
    print("utilization")
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, master, x, _, _ in design["components"]:
        if master not in masters:
            check.item(False, f"{name}: no LEF view of {master}")
            continue
        width, height = masters[master]["size"]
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
               f"core {core_area:.0f} um2), allowed {low:.0f} to {high:.0f}%")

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

    if check.failures:
        print(f"check_floorplan: {check.failures} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
