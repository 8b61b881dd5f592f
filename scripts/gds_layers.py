#!/usr/bin/env python3
# Masks that differ between two layouts

import argparse
import sys

import klayout.db as db

LIBRARY_PREFIXES = ("sg13g2_", "RM_IHPSG13")

# Drawing layers of the kit
NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (14, 0): "pSD", (16, 0): "DigiBnd", (25, 0): "SRAM",
    (31, 0): "NWell", (63, 0): "TEXT",
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
    (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def cell_signature(cell, layout):
    parts = []
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append((str(layout.get_info(index)), tuple(shapes)))
    return tuple(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", default="", help="comma-separated names of the masks that may change")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    print(f"masks: comparing {arguments.before} ({top_before.name}) with {arguments.after} ({top_after.name})")
    changed = {}

    # Compare the placed library cells and their contents
    # Vias are cells of their own in the stream; they count with the wiring.
    def is_library(cell):
        return cell.name.startswith(LIBRARY_PREFIXES)

    def placements(top):
        return sorted(f"{instance.cell.name} {instance.trans}" for instance in top.each_inst()
                      if is_library(instance.cell))

    if placements(top_before) != placements(top_after):
        changed["placements"] = "library cell placements differ"
    for cell in before.each_cell():
        if not is_library(cell):
            continue
        other = after.cell_by_name(cell.name)
        if other is None:
            changed[f"cell {cell.name}"] = "missing"
            continue
        if cell_signature(cell, before) != cell_signature(after.cell(other), after):
            changed[f"cell {cell.name}"] = "contents differ"

    # Compare the wiring mask by mask, vias included
    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    for key, info in sorted(infos.items()):
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(info)
            region = db.Region()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells("sg13g2_*")
                shapes.unselect_cells("RM_IHPSG13*")
                region = db.Region(shapes)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            area = difference.area() / 1e6
            changed[layer_name(info) + ("" if info.datatype == 0 else f" {info.layer}/{info.datatype}")] = \
                f"{difference.count()} polygons, {area:.2f} um2 differ"
    for name, text in changed.items():
        print(f"masks: {name}: {text}")
    unchanged = [layer_name(infos[key]) for key in sorted(infos) if key[1] == 0
                 and layer_name(infos[key]) not in changed]
    print(f"masks: unchanged drawing layers: {' '.join(unchanged)}")
    allowed = {name for name in arguments.allow.split(",") if name}
    if allowed:
        outside = [name for name in changed if name.split()[0] not in allowed]
        if outside:
            print(f"masks: FAIL changes outside {','.join(sorted(allowed))}: {', '.join(outside)}")
            sys.exit(1)
        print(f"masks: PASS {len(changed)} masks changed, all among {','.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
