#!/usr/bin/env python3
"""Block abstract with supply pins"""

import argparse
import re
import sys
from pathlib import Path

from power_sources import read_straps

TAG = "abstract"


class LefError(Exception):
    pass


def um(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def read_macro(path):
    """Split a written abstract into head, pin blocks, obstruction layers and tail."""
    lines = Path(path).read_text().splitlines()
    units = next((re.match(r"\s*DATABASE MICRONS (\d+) ;", line) for line in lines
                  if re.match(r"\s*DATABASE MICRONS", line)), None)
    if not units:
        raise LefError(f"{path} gives no DATABASE MICRONS")
    dbu = int(units.group(1))
    macro = {"dbu": dbu, "head": [], "pins": [], "obstruction_layers": [], "tail": []}
    part = "head"
    block = None
    for line in lines:
        words = line.split()
        if part == "head" and words[:1] == ["PIN"]:
            part = "pins"
        if part == "pins" and words[:1] == ["OBS"]:
            part = "obstructions"
            continue
        if part == "head":
            macro["head"].append(line)
            if words[:1] == ["SIZE"]:
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif part == "pins":
            if block is None:
                if words[:1] != ["PIN"]:
                    raise LefError(f"unexpected line between pins: {line.strip()}")
                block = {"name": words[1], "lines": [line], "use": "SIGNAL", "shapes": []}
                layer = None
                continue
            block["lines"].append(line)
            if words[:1] == ["USE"]:
                block["use"] = words[1]
            elif words[:1] == ["DIRECTION"]:
                block["direction"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                block["shapes"].append((layer, box))
            elif words == ["END", block["name"]]:
                macro["pins"].append(block)
                block = None
        elif part == "obstructions":
            if words == ["END"]:
                part = "tail"
            elif words[:1] == ["LAYER"]:
                macro["obstruction_layers"].append(words[1])
        else:
            macro["tail"].append(line)
    if "size" not in macro:
        raise LefError(f"{path} gives the macro no SIZE")
    if part != "tail" or not macro["obstruction_layers"]:
        raise LefError(f"{path} has no complete OBS section")
    return macro


def bands(box, holes):
    """Cover a box less its holes with rectangles, band by band along y."""
    left, bottom, right, top = box
    edges = sorted({bottom, top} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    rectangles = []
    running = {}
    for low, high in zip(edges, edges[1:]):
        spans = []
        start = left
        for hole in sorted(h for h in holes if h[1] <= low and h[3] >= high):
            if hole[0] > start:
                spans.append((start, hole[0]))
            start = max(start, hole[2])
        if start < right:
            spans.append((start, right))
        for span in list(running):
            if span not in spans:
                rectangles.append((span[0], running.pop(span), span[1], low))
        for span in spans:
            running.setdefault(span, low)
    rectangles += [(span[0], start, span[1], top) for span, start in running.items()]
    return rectangles


def cut(box, holes):
    """Cover a box less its holes, by bands along y or along x, whichever takes fewer rectangles."""
    inside = []
    for hole in holes:
        clipped = (max(hole[0], box[0]), max(hole[1], box[1]), min(hole[2], box[2]), min(hole[3], box[3]))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            inside.append(clipped)
    along_y = bands(box, inside)

    def turn(rectangle):
        return (rectangle[1], rectangle[0], rectangle[3], rectangle[2])

    along_x = [turn(rectangle) for rectangle in bands(turn(box), [turn(hole) for hole in inside])]
    return sorted(min(along_y, along_x, key=len))


def supply_pin(block, straps, dbu):
    lines = [f"  PIN {block['name']}",
             f"    DIRECTION {block.get('direction', 'INOUT')} ;",
             f"    USE {block['use']} ;"]
    for box in straps:
        lines += ["    PORT",
                  f"      LAYER {box[0]} ;",
                  "        RECT  " + " ".join(um(value, dbu) for value in box[1]) + " ;",
                  "    END"]
    lines.append(f"  END {block['name']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Open the block's abstract over its supply straps.")
    parser.add_argument("written_lef", help="abstract written by the layout tool, obstructed over the whole die")
    parser.add_argument("def_file", help="final DEF, whose special nets give the straps")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"{TAG}: reading {args.written_lef} and the straps of {args.def_file}", flush=True)
    try:
        macro = read_macro(args.written_lef)
    except (LefError, OSError) as error:
        print(f"{TAG}: FAIL {error}")
        return 1
    dbu = macro["dbu"]
    die = (0, 0) + macro["size"]
    straps = read_straps(args.def_file, args.supply_layer)

    # Give each supply pin one port for each strap of its net
    # The layout tool's own header line is left out, so the view names no tool
    lines = ["# xpic_cru abstract, with supply pins and obstructions by scripts/abstract_lef.py from the final DEF"]
    lines += [line for line in macro["head"] if not line.startswith("# generated-by")]
    holes = {}
    supplies = 0
    # Signal pins come first and supply pins last, whatever order the database
    # keeps them in, so that a layout read back from its DEF gives the same view.
    supply_last = sorted(macro["pins"], key=lambda block: block["use"] in ("POWER", "GROUND"))
    for block in supply_last:
        if block["use"] not in ("POWER", "GROUND"):
            lines += block["lines"]
            for layer, box in block["shapes"]:
                holes.setdefault(layer, []).append(box)
            continue
        if block["name"] not in straps:
            print(f"{TAG}: FAIL supply pin {block['name']} has no {args.supply_layer} straps in {args.def_file}")
            return 1
        boxes = sorted((args.supply_layer, (round((x - width / 2) * dbu), round(min(y0, y1) * dbu),
                                            round((x + width / 2) * dbu), round(max(y0, y1) * dbu)))
                       for x, y0, y1, width in straps[block["name"]])
        lines += supply_pin(block, boxes, dbu)
        holes.setdefault(args.supply_layer, []).extend(box for _, box in boxes)
        supplies += 1
        print(f"{TAG}: {block['name']} ({block['use'].lower()}): {len(boxes)} straps on {args.supply_layer}")
    if supplies == 0:
        print(f"{TAG}: FAIL {args.written_lef} has no supply pins")
        return 1

    # Obstruct each layer outside its pins
    lines.append("  OBS")
    for layer in macro["obstruction_layers"]:
        rectangles = cut(die, holes.get(layer, []))
        lines.append(f"    LAYER {layer} ;")
        lines += ["     RECT  " + " ".join(um(value, dbu) for value in rectangle) + " ;" for rectangle in rectangles]
        print(f"{TAG}: {layer}: {len(holes.get(layer, []))} openings, {len(rectangles)} obstruction rectangles")
    lines.append("  END")
    lines += macro["tail"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{TAG}: PASS wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
