#!/usr/bin/env python3
"""Streams the top's routed DEF to GDS with the kit's cells and the hardened lane's layout."""

import argparse
import os
import sys

import klayout.db as db

# metal layers and the datatypes of drawn shapes and pins in the platform's map
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DRAWN = 0
PIN = 251


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell library layout")
    parser.add_argument("--block", action="append", required=True, help="hardened block layout")
    parser.add_argument("--layers", required=True, help="KLayout technology file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each block's own top cell replaces the abstract that its LEF gave.
    blocks = {}
    for gds in args.block:
        source = db.Layout()
        source.read(gds)
        name = source.top_cell().name
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"the DEF places no {name}, the top cell of {gds}")
        blocks[name] = shape_count(layout, abstract)

    drawn_cells = set()
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds + args.block:
        library = db.Layout()
        library.read(gds)
        drawn_cells.update(cell.name for cell in library.each_cell())
        layout.read(gds, cell_options)

    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if name not in drawn_cells and "_ASAP7_75t_" in name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    for name, abstract_shapes in blocks.items():
        cell = layout.cell(name)
        if cell.child_cells() == 0:
            sys.exit(f"{name} still holds only its abstract ({abstract_shapes} shapes)")
        print(f"{name}: {cell.child_cells()} cell kinds from its own layout")
    # Vias are drawn by the DEF reader itself.
    for name in sorted(used - drawn_cells):
        if "_ASAP7_75t_" not in name and not name.startswith("VIA_"):
            print(f"{name}: kept as its LEF's pins and obstructions")

    # The top's own pins are drawn as metal too, for the decks that read
    # drawn metal alone.
    for name, number in METALS.items():
        pin_index = layout.find_layer(number, PIN)
        if pin_index is None:
            continue
        drawn_index = layout.layer(number, DRAWN)
        top.shapes(drawn_index).insert(top.shapes(pin_index))
        print(f"{name}: {top.shapes(pin_index).size()} pin shapes drawn")

    save_options = db.SaveLayoutOptions()
    save_options.select_cell(top.cell_index())
    layout.write(args.out, save_options)
    print(f"wrote {args.out}: {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()
