#!/usr/bin/env python3
"""Where the units and the canceller's taps stand in a placed layout."""

import argparse
import re
import statistics
import sys


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.S):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return width, height, places


def groups(taps):
    found = [("canceller", r"u_canc\."), ("carrier", r"u_carrier\."), ("phase estimator", r"u_est\."),
             ("alignment", r"u_align\."), ("registers", r"u_regs\.|u_regif\.")]
    for tap in range(taps):
        copies = "|".join(str(4 * tap + part) for part in range(4))
        found += [(f"tap {tap} products", rf"u_canc\.g_prod\[{tap}\]\."),
                  (f"tap {tap} update", rf"u_canc\.g_tap\[{tap}\]\."),
                  (f"tap {tap} error copies", rf"u_carrier\.ec_[iq]15_c\[({copies})\]")]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--taps", type=int, default=3)
    args = parser.parse_args()
    print(f"unit_places: reading {args.def_file}")
    width, height, places = read_components(args.def_file)
    if not places:
        print("unit_places: FAIL no placed components")
        return 1
    print(f"unit_places: die {width:.1f} x {height:.1f} um, {len(places)} placed components")
    print(f"{'group':24} {'cells':>6} {'x mean':>8} {'y mean':>8} {'x 10-90%':>15} {'y 10-90%':>15}")
    missing = 0
    for label, pattern in groups(args.taps):
        pattern = re.compile(pattern)
        points = [place for name, place in places.items() if pattern.match(name)]
        if not points:
            print(f"{label:24} {0:>6}  no cells")
            missing += 1
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        spread = lambda values: f"{values[len(values) // 10]:.0f}-{values[len(values) * 9 // 10]:.0f}"
        print(f"{label:24} {len(points):>6} {statistics.mean(xs):>8.0f} {statistics.mean(ys):>8.0f} "
              f"{spread(xs):>15} {spread(ys):>15}")
    if missing:
        print(f"unit_places: FAIL {missing} groups have no cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
