#!/usr/bin/env python3
"""Pin places of an abstract against a reference abstract

    check_pin_places.py BUILD.lef REFERENCE.lef [--added PIN ...]
    check_pin_places.py move BUILD.lef PIN -o BAD.lef   (the pin one Metal2 track east)
"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
TRACK_UM = 0.48


def read_pins(path):
    """Signal pins of the one macro: name to its sorted (layer, rectangle) shapes."""
    pins = {}
    name = layer = None
    use = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = PIN.match(line)
            if found:
                name, layer = found.group(1).replace("\\", ""), None
                pins[name] = []
                continue
            if name is None:
                continue
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line.replace("\\", "")):
                name = None
                continue
            if re.match(r"^\s*USE\s+(POWER|GROUND)", line):
                use[name] = "supply"
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
                continue
            found = RECT.match(line)
            if found:
                if layer is None:
                    raise SystemExit(f"check_pin_places: FAIL {path}:{number}: a shape of {name} without a layer")
                pins[name].append((layer, tuple(round(float(value), 3) for value in found.groups())))
    if name is not None:
        raise SystemExit(f"check_pin_places: FAIL {path} ends inside pin {name}")
    signals = {pin: sorted(shapes) for pin, shapes in pins.items() if pin not in use}
    if not signals:
        raise SystemExit(f"check_pin_places: FAIL {path} holds no signal pin")
    return signals


def check(build_path, reference_path, added):
    build, reference = read_pins(build_path), read_pins(reference_path)
    print(f"check_pin_places: {build_path} against {reference_path}")
    faults = 0
    for name, shapes in sorted(reference.items()):
        if name not in build:
            print(f"  FAIL {name} is missing")
            faults += 1
        elif build[name] != shapes:
            print(f"  FAIL {name} moved: {build[name]} against {shapes}")
            faults += 1
    extra = sorted(set(build) - set(reference))
    for name in extra:
        if name in added:
            print(f"  pass {name} added at {build[name]}")
        else:
            print(f"  FAIL {name} is not in the reference")
            faults += 1
    for name in added:
        if name not in build:
            print(f"  FAIL added pin {name} is missing")
            faults += 1
    if faults:
        print(f"check_pin_places: FAIL {faults} faults")
        return 1
    print(f"check_pin_places: PASS {len(reference)} pins of the reference at their sides, places and layers, "
          f"{len(extra)} added")
    return 0


def move(build_path, pin, out_path):
    """Shift every shape of one pin a Metal2 track east."""
    lines = open(build_path).read().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            inside = found.group(1).replace("\\", "") == pin
            continue
        if inside:
            rect = RECT.match(line)
            if rect:
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                indent = line[:len(line) - len(line.lstrip())]
                lines[index] = f"{indent}RECT {x1 + TRACK_UM:.3f} {y1:.3f} {x2 + TRACK_UM:.3f} {y2:.3f} ;\n"
                moved += 1
            elif line.strip().startswith("END"):
                inside = False
    if not moved:
        raise SystemExit(f"check_pin_places: FAIL no shape of {pin} in {build_path}")
    open(out_path, "w").write("".join(lines))
    print(f"check_pin_places: wrote {out_path} with {moved} shapes of {pin} moved {TRACK_UM} um east")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "move":
        parser = argparse.ArgumentParser(description="write an abstract with one pin moved")
        parser.add_argument("mode")
        parser.add_argument("lef")
        parser.add_argument("pin")
        parser.add_argument("-o", "--output", required=True)
        args = parser.parse_args()
        return move(args.lef, args.pin, args.output)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("reference")
    parser.add_argument("--added", action="append", default=[], metavar="PIN")
    args = parser.parse_args()
    return check(args.lef, args.reference, args.added)


if __name__ == "__main__":
    sys.exit(main())
