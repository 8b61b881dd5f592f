#!/usr/bin/env python3
"""Hold a build's pin order to a reference's: the same pins, sides, layers and
order along each side, at the same pitch. The positions themselves may differ,
as they do in an outline of another size, and a build may set a pitch of its
own on an edge, which every step there must then keep.

    check_pin_order.py BUILD.pins REFERENCE.pins [--pitch EDGE=UM ...] [--added PIN ...]
    check_pin_order.py swap BUILD.pins -o BAD.pins   (two neighbours exchanged)
"""

import argparse
import sys
from collections import OrderedDict


def read_pins(path):
    """Pins in file order: name, direction, edge, layer, x, y."""
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"check_pin_order: FAIL {path}:{number}: cannot read '{line.rstrip()}'")
            name, direction, edge, layer = fields[:4]
            pins.append((name, direction, edge, layer, float(fields[4]), float(fields[5])))
    if not pins:
        raise SystemExit(f"check_pin_order: FAIL {path} lists no pins")
    return pins


def sides(pins):
    """Pins of each edge in file order, with the steps between neighbours."""
    found = OrderedDict()
    for pin in pins:
        found.setdefault(pin[2], []).append(pin)
    steps = {}
    for edge, members in found.items():
        along = [pin[5] if edge in ("west", "east") else pin[4] for pin in members]
        steps[edge] = [round(abs(b - a), 3) for a, b in zip(along, along[1:])]
    return found, steps


def check(build_path, reference_path, pitches, added=()):
    build, reference = read_pins(build_path), read_pins(reference_path)
    print(f"check_pin_order: {build_path} against {reference_path}")
    faults = 0

    # Set aside the pins that the build adds, each last on its edge
    for name in added:
        found = [pin for pin in build if pin[0] == name]
        if len(found) != 1:
            print(f"  FAIL added pin {name} appears {len(found)} times")
            faults += 1
            continue
        pin = found[0]
        last = [other for other in build if other[2] == pin[2]][-1]
        if last is not pin:
            print(f"  FAIL added pin {name} is not the last on the {pin[2]} edge")
            faults += 1
        edge_pins = [other for other in build if other[2] == pin[2]]
        build = [other for other in build if other is not pin]
        along = 5 if pin[2] in ("west", "east") else 4
        step = round(abs(pin[along] - edge_pins[-2][along]), 3) if len(edge_pins) > 1 else None
        reference_steps = set(sides(reference)[1].get(pin[2], []))
        pitch = pitches.get(pin[2], next(iter(reference_steps)) if len(reference_steps) == 1 else None)
        if step is None or step != pitch:
            print(f"  FAIL added pin {name} stands {step} um from its neighbour, not at the edge's pitch {pitch} um")
            faults += 1
            continue
        print(f"  pass added pin {name} last on the {pin[2]} edge, {step} um from {edge_pins[-2][0]}, "
              f"{pin[3]} at ({pin[4]:.3f}, {pin[5]:.3f}) um")
    if len(build) != len(reference):
        print(f"  FAIL {len(build)} pins, {len(reference)} in the reference")
        faults += 1
    build_sides, build_steps = sides(build)
    reference_sides, reference_steps = sides(reference)
    for edge in sorted(set(build_sides) | set(reference_sides)):
        ours = [pin[:4] for pin in build_sides.get(edge, [])]
        theirs = [pin[:4] for pin in reference_sides.get(edge, [])]
        if ours != theirs:
            first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            print(f"  FAIL {edge}: order differs from pin {first}: "
                  f"{ours[first][0] if first < len(ours) else 'none'} against "
                  f"{theirs[first][0] if first < len(theirs) else 'none'}")
            faults += 1
            continue
        if edge in pitches:
            if any(step != pitches[edge] for step in build_steps[edge]):
                print(f"  FAIL {edge}: steps {sorted(set(build_steps[edge]))} um, not the build's own "
                      f"{pitches[edge]} um throughout")
                faults += 1
                continue
        elif build_steps[edge] != reference_steps[edge]:
            print(f"  FAIL {edge}: steps between neighbours differ from the reference's")
            faults += 1
            continue
        pitch = sorted(set(build_steps[edge]))
        own = " (the build's own pitch)" if edge in pitches else ""
        print(f"  pass {edge}: {len(ours)} pins in the reference's order and layers, steps {pitch} um{own}")
    if faults:
        print(f"check_pin_order: FAIL {faults} faults")
        return 1
    print("check_pin_order: PASS same pins, sides, layers, order and pitch")
    return 0


def swap(build_path, out_path):
    """Exchange the first two pins of the west edge."""
    lines = open(build_path).read().splitlines(keepends=True)
    west = [i for i, line in enumerate(lines) if not line.startswith("#") and line.split()[2:3] == ["west"]]
    if len(west) < 2:
        raise SystemExit("check_pin_order: FAIL fewer than two west pins to exchange")
    first, second = west[0], west[1]
    a, b = lines[first].split(), lines[second].split()
    lines[first] = lines[first].replace(a[0], b[0], 1)
    lines[second] = lines[second].replace(b[0], a[0], 1)
    open(out_path, "w").write("".join(lines))
    print(f"check_pin_order: wrote {out_path} with {a[0]} and {b[0]} exchanged")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "swap":
        parser = argparse.ArgumentParser(description="write a pin order with two west pins exchanged")
        parser.add_argument("mode")
        parser.add_argument("pins")
        parser.add_argument("-o", "--output", required=True)
        args = parser.parse_args()
        return swap(args.pins, args.output)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("pins")
    parser.add_argument("reference")
    parser.add_argument("--pitch", action="append", default=[], metavar="EDGE=UM",
                        help="the build's own pitch on an edge, in place of the reference's steps")
    parser.add_argument("--added", action="append", default=[], metavar="PIN",
                        help="a pin that the build adds at the end of its edge, at the edge's pitch")
    args = parser.parse_args()
    pitches = {}
    for entry in args.pitch:
        edge, _, value = entry.partition("=")
        try:
            pitches[edge] = round(float(value), 3)
        except ValueError:
            raise SystemExit(f"check_pin_order: FAIL cannot read --pitch {entry}")
    return check(args.pins, args.reference, pitches, args.added)


if __name__ == "__main__":
    sys.exit(main())
