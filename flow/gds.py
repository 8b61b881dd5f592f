# xpic_cru layout stream
#
# Run by KLayout with -rd def_file=ROUTED.def -rd out=LAYOUT.gds; the kit's
# files come from the layout settings.

import re
import subprocess
import sys

import pya


def read_settings(names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [join ${name} \\x1f]\n" for name in names)
    # Run the script as a file, because tclsh on a bare pipe goes on after an error
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True, check=True)
    return dict(zip(names, (line.split("\x1f") for line in result.stdout.splitlines())))


def main():
    settings = read_settings(["design", "tech_lef", "cell_lef", "macro_lefs", "stream_tech", "stream_map",
                              "stream_gds", "stream_empty", "stream_cell_prefix"])
    top = settings["design"][0]
    print(f"gds: reading {def_file}")
    technology = pya.Technology()
    technology.load(settings["stream_tech"][0])
    options = technology.load_layout_options
    options.lefdef_config.map_file = settings["stream_map"][0]
    options.lefdef_config.lef_files = settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"]
    options.lefdef_config.read_lef_with_def = False

    # Read the routed layout with every cell as an empty frame
    layout = pya.Layout()
    layout.read(def_file, options)
    design = layout.cell(top)
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the frames from the kit's cell and memory layouts
    for path in settings["stream_gds"]:
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep the design's own tree alone
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    faults = 0
    empty_allowed = re.compile(settings["stream_empty"][0])
    for cell in result.each_cell():
        if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            faults += 1

    # Prefix the generated cells
    # Every cell that is neither the top nor in the kit's layouts came from the
    # DEF (its vias), and another macro in the chip may use the same names.
    prefix = settings["stream_cell_prefix"][0]
    if prefix:
        kit_cells = set()
        for path in settings["stream_gds"]:
            kit_layout = pya.Layout()
            kit_layout.read(path)
            kit_cells.update(cell.name for cell in kit_layout.each_cell())
        generated = [cell for cell in result.each_cell() if cell.name != top and cell.name not in kit_cells]
        for cell in generated:
            name = prefix + cell.name
            if result.has_cell(name):
                print(f"gds: cannot rename {cell.name}, cell {name} exists")
                faults += 1
            else:
                result.rename_cell(cell.cell_index(), name)
        print(f"gds: {len(generated)} generated cells renamed with prefix {prefix}")

    result.write(out)
    print(f"gds: wrote {out}, {sum(1 for _ in result.each_cell())} cells, {faults} faults")
    return 1 if faults else 0


sys.exit(main())
