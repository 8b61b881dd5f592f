#!/usr/bin/env python3
"""Abstract geometry view"""

import argparse
import sys

HEADER = "# Geometry of the abstract without its antenna lines, written by scripts/abstract_geometry.py\n"


def main():
    parser = argparse.ArgumentParser(description="Write an abstract without the antenna lines of its pins.")
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.lef) as source:
        lines = source.readlines()

    # Drop the antenna figures, which follow the routed wiring behind each pin
    kept = [line for line in lines if not line.lstrip().startswith("ANTENNA")]
    dropped = len(lines) - len(kept)

    # Refuse an abstract that is not one macro with pins and obstructions
    text = "".join(kept)
    for word in ("MACRO ", "SIZE ", "PIN ", "OBS"):
        if word not in text:
            sys.exit(f"abstract_geometry: FAIL {args.lef} has no {word.strip()} statement")

    with open(args.output, "w") as target:
        target.write(HEADER)
        target.writelines(kept)
    print(f"abstract_geometry: {args.lef}: {len(kept)} lines kept, {dropped} antenna lines dropped")


if __name__ == "__main__":
    main()
