#!/usr/bin/env python3
# ECO layout picture

import argparse
import re
import struct
import zlib

import numpy as np

BACKGROUND = (0, 0, 0)
CELL = (110, 110, 110)
MEMORY = (40, 60, 120)
SPARE = (250, 210, 40)
PATCH = (230, 40, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, die, components


# Read the wire segments of every routed net of a DEF
def read_segments(path):
    segments = []
    for match in re.finditer(r"(?:ROUTED|NEW) \S+ \( (-?\d+) (-?\d+) \S* ?\) \( (\S+) (\S+) \S* ?\)",
                             open(path).read()):
        x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        segments.append((int(x0), int(y0), int(x1), int(y1)))
    return segments


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--patch-prefix", default="eco_")
    parser.add_argument("--mark", action="append", default=[], help="further instances drawn as patch cells")
    parser.add_argument("--wires", action="append", default=[], help="DEF whose routed wires are drawn as patch")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, components = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    # Draw the cells and memories, then mark the spares and the patch
    def box(x, y, master, orient):
        width, tall = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0 = int((x - die[0]) * scale)
        y0 = int((y - die[1]) * scale)
        x1 = max(x0 + 1, int((x + width * units - die[0]) * scale))
        y1 = max(y0 + 1, int((y + tall * units - die[1]) * scale))
        return x0, height - y1, x1, height - y0

    marks = []
    counts = {"spare": 0, "patch": 0}
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        x0, y0, x1, y1 = box(x, y, master, orient)
        colour = MEMORY if master.startswith("RM_") else CELL
        image[max(y0, 0):y1, max(x0, 0):x1] = colour
        if name.startswith(arguments.patch_prefix) or any(name.startswith(mark) for mark in arguments.mark):
            marks.append(((x0 + x1) // 2, (y0 + y1) // 2, PATCH))
            counts["patch"] += 1
        elif name.startswith(arguments.spare_prefix):
            marks.append(((x0 + x1) // 2, (y0 + y1) // 2, SPARE))
            counts["spare"] += 1

    # Draw the new wires, then the marks, the patch over the spares
    for path in arguments.wires:
        for x0, y0, x1, y1 in read_segments(path):
            left, right = sorted((int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)))
            low, high = sorted((height - 1 - int((y0 - die[1]) * scale), height - 1 - int((y1 - die[1]) * scale)))
            image[max(low, 0):high + 1, max(left, 0):right + 1] = PATCH
    for centre_x, centre_y, colour in sorted(marks, key=lambda mark: mark[2] == PATCH):
        image[max(centre_y - 2, 0):centre_y + 3, max(centre_x - 2, 0):centre_x + 3] = colour
    write_png(arguments.output, image)
    print(f"eco picture: {counts['spare']} spare and {counts['patch']} patch cells marked in {arguments.output}")


if __name__ == "__main__":
    main()
