#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts, and fails if any cell or via comes out empty."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cells", nargs="*", default=[os.path.join(KIT, "gds", "sg13g2_stdcell.gds")])
    parser.add_argument("--lef", nargs="*", default=[os.path.join(KIT, "lef", "sg13g2_tech.lef"),
                                                     os.path.join(KIT, "lef", "sg13g2_stdcell.lef")])
    parser.add_argument("--no-cell-properties", action="store_true",
                        help="read the cells' layouts without their shapes' properties")
    arguments = parser.parse_args()

    # The technology's LEF paths would count from the DEF's folder, and vias
    # read without their LEF come out empty with only a warning. The paths
    # are therefore given whole.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_index = layout.cell(arguments.top).cell_index()

    # Cell abstracts give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    # A cell that is empty in the library it comes from (the SRAM's GDS has
    # four such bit-kit cells) is not an abstract that was left in place.
    empty_in_library = set()
    cell_options = db.LoadLayoutOptions()
    cell_options.properties_enabled = not arguments.no_cell_properties
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        empty_in_library.update(cell.name for cell in library.each_cell() if cell.is_empty())
        layout.read(path, cell_options)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    problems = []
    for cell in streamed.each_cell():
        if cell.is_empty() and cell.name in empty_in_library:
            print(f"note: cell {cell.name} is empty in its library")
        elif cell.is_empty():
            problems.append(f"cell {cell.name} is empty")
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            problems.append(f"cell {cell.name} is placed nowhere")

    # Every via that the DEF's wiring names must come out as a placed via cell.
    # The names come from the kit's technology LEF whatever was read.
    with open(os.path.join(KIT, "lef", "sg13g2_tech.lef")) as handle:
        names = set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M | re.I))
    with open(arguments.def_file) as handle:
        text = handle.read()
    start = text.find("\nVIAS ")
    if start >= 0:
        names.update(re.findall(r"^\s*-\s+(\S+)", text[start:text.find("\nEND VIAS", start)], re.M))
    wiring = text[text.find("\nSPECIALNETS "):] if "\nSPECIALNETS " in text else text[text.find("\nNETS "):]
    wanted = sum(1 for token in wiring.split() if token in names)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    if placed < wanted or not placed:
        problems.append(f"the DEF places {wanted} vias and the GDS {placed}")

    streamed.write(arguments.gds)
    print(f"{arguments.gds}: {streamed.cells()} cells, {placed} vias placed of {wanted} in the DEF")
    for problem in problems[:20]:
        print(f"ERROR {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
