#!/usr/bin/env python3
"""Pin order of a placed xpic_cru."""

import argparse
import re
import sys

# Edges in the order of the floorplan's pin table, each with the coordinate
# that orders its pins and whether they run from its high end
EDGES = [("west", "y", True), ("east", "y", True), ("north", "x", False), ("south", "x", False)]
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
NUMBER = r"-?\d+(?:\.\d+)?"


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    die = re.search(rf"^DIEAREA \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \) ;", text, re.M)
    if not die:
        raise DefError("no rectangular DIEAREA")
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise DefError("no PINS section")
    statements = [s.strip() for s in re.split(r";\s*\n", section.group(2)) if s.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"PINS declares {section.group(1)} pins, the section holds {len(statements)}")
    return int(units.group(1)), [float(value) for value in die.groups()], statements


def parse_pin(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unreadable pin statement: {statement[:60]}")
    pin = {"name": tokens[1], "shapes": [], "ports": [], "special": False, "use": "SIGNAL"}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            pin["ports"].append({"shapes": []})
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = " ".join(tokens[index:index + 8])
            match = re.fullmatch(rf"\( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", corners)
            if not match:
                raise DefError(f"pin {pin['name']}: unreadable shape on {layer}")
            shape = (layer, [float(value) for value in match.groups()])
            pin["shapes"].append(shape)
            if pin["ports"]:
                pin["ports"][-1]["shapes"].append(shape)
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point = " ".join(tokens[index:index + 4])
            match = re.fullmatch(rf"\( ({NUMBER}) ({NUMBER}) \)", point)
            if not match or tokens[index + 4] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unreadable placement")
            pin["place"] = (float(match.group(1)), float(match.group(2)), tokens[index + 4])
            if pin["ports"]:
                pin["ports"][-1]["place"] = pin["place"]
            index += 5
        else:
            raise DefError(f"pin {pin['name']}: keyword {keyword} is not read here")
    return pin


def place_shape(shape, place):
    """Give a pin shape's layer and its box in the die, in DEF units."""
    layer, (x1, y1, x2, y2) = shape
    x, y, orientation = place
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    return layer, (x + min(point[0] for point in corners), y + min(point[1] for point in corners),
                   x + max(point[0] for point in corners), y + max(point[1] for point in corners))


def locate(pin, units, die):
    if "place" not in pin:
        raise DefError(f"pin {pin['name']} is not placed")
    if len(pin["shapes"]) != 1:
        raise DefError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, the pin order takes one")
    if "direction" not in pin:
        raise DefError(f"pin {pin['name']} has no direction")
    layer, (left, bottom, right, top) = place_shape(pin["shapes"][0], pin["place"])
    touching = [edge for edge, on_edge in (
        ("west", left <= die[0]), ("east", right >= die[2]),
        ("south", bottom <= die[1]), ("north", top >= die[3])) if on_edge]
    if len(touching) != 1:
        where = " and ".join(touching) if touching else "no"
        raise DefError(f"pin {pin['name']} touches {where} edge of the die")
    return {"name": pin["name"], "direction": pin["direction"].lower(), "edge": touching[0],
            "layer": layer, "x": (left + right) / 2 / units, "y": (bottom + top) / 2 / units}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the signal pins of the layout
    print(f"pin_order: reading {args.def_file}")
    try:
        units, die, statements = read_def(args.def_file)
        pins = [parse_pin(statement) for statement in statements]
        supplies = [pin for pin in pins if pin["special"] or pin["use"] in ("POWER", "GROUND")]
        signals = [locate(pin, units, die) for pin in pins
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    except (DefError, OSError) as error:
        print(f"pin_order: FAIL {error}")
        return 1
    if not signals:
        print(f"pin_order: FAIL {args.def_file} has no signal pins")
        return 1

    # Order each edge along its direction in the floorplan
    rows = []
    for edge, axis, descending in EDGES:
        on_edge = sorted((pin for pin in signals if pin["edge"] == edge),
                         key=lambda pin: pin[axis], reverse=descending)
        places = [round(pin[axis], 3) for pin in on_edge]
        if len(set(places)) != len(places):
            print(f"pin_order: FAIL two pins share a place on the {edge} edge")
            return 1
        rows += on_edge
        print(f"pin_order: {edge} edge, {len(on_edge)} pins")

    # Write the table
    with open(args.output, "w") as file:
        file.write("# xpic_cru pin order, written by scripts/pin_order.py from the final DEF\n")
        file.write(f"# {'pin':<16} {'direction':<9} {'edge':<5} {'layer':<6} {'x_um':>10} {'y_um':>10}\n")
        for pin in rows:
            file.write(f"{pin['name']:<18} {pin['direction']:<9} {pin['edge']:<5} {pin['layer']:<6} "
                       f"{pin['x']:>10.3f} {pin['y']:>10.3f}\n")
    print(f"pin_order: wrote {len(rows)} signal pins to {args.output}, "
          f"{len(supplies)} supply pins are left to the abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
