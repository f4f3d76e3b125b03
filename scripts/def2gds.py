#!/usr/bin/env python3
"""Stream the final DEF to GDS: def2gds.py PLATFORM_DIR DEF GDS"""

import pathlib
import re
import sys

import klayout.db as db

# Cells without a layout in the kit: the SRAM macros stay black boxes.
ALLOW_EMPTY = re.compile(r"fake.*")

# Metal layers and their GDS numbers, with drawing 0, label 2 and pin 251
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def main():
    platform, def_path, gds_path = (pathlib.Path(arg).resolve() for arg in sys.argv[1:4])

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options

    # The technology file names its LEF relative to the flow's folder, which
    # would drop every via without more than a warning, so all paths are given.
    lefs = sorted(platform.glob("lef/*.lef"))
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    options.lefdef_config.lef_files = [str(tech_lef)] + [str(lef) for lef in lefs if lef != tech_lef]

    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()

    # Keep only the references of the library cells, and the generated vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for gds in sorted(platform.glob("gds/*.gds")):
        layout.read(str(gds))

    # Pins: metal under every pin shape, and each label on the pin datatype
    # as the kit's own cells have it
    for number in METALS.values():
        pin = layout.layer(number, 251)
        drawing = layout.layer(number, 0)
        label = layout.layer(number, 2)
        for shape in top.shapes(pin).each():
            if not shape.is_text():
                top.shapes(drawing).insert(shape)
        for shape in top.shapes(label).each():
            if shape.is_text():
                top.shapes(pin).insert(shape)

    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index()
        and cell.is_empty()
        and not ALLOW_EMPTY.fullmatch(cell.name)
        and not cell.name.startswith("VIA")
    )
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = [name for name in empty if name in used]
    if missing:
        sys.exit(f"def2gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Only the design's own tree goes out, not the rest of the kit's library
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(str(gds_path))
    print(f"def2gds: {gds_path.name} with {result.cells()} cells")


if __name__ == "__main__":
    main()
