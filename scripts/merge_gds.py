#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import sys

import klayout.db as db


def layer_pairs(map_file):
    """{layer name: (gds layer, pin datatype, drawing datatype)} from a DEF-to-GDS layer map."""
    pins = {}
    drawing = {}
    for line in open(map_file):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words
        purposes = purposes.split(",")
        if "NET" in purposes:
            drawing[name] = (int(number), int(datatype))
        elif "PIN" in purposes:
            pins[name] = (int(number), int(datatype))
    return {name: (pins[name][0], pins[name][1], drawing[name][1]) for name in pins
            if name in drawing and drawing[name][0] == pins[name][0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="DEF-to-GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit(f"merge: expected the one top cell {args.top}, found {[cell.name for cell in tops]}")
    top = tops[0]

    # every placed cell must have come with a layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, such as {empty[:5]}")

    # the block's pins must also be drawn metal, or wires at the top stop short of them
    copied = 0
    for name, (number, pin_type, drawing_type) in sorted(layer_pairs(args.map).items()):
        pin_layer = layout.find_layer(number, pin_type)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, drawing_type)
        missing = db.Region(top.shapes(pin_layer)) - db.Region(top.shapes(drawing_layer))
        if not missing.is_empty():
            top.shapes(drawing_layer).insert(missing)
            copied += missing.count()
            print(f"merge: {name}: {missing.count()} pin shapes copied from datatype {pin_type} to {drawing_type}")

    layout.write(args.out)
    children = sum(1 for _ in top.each_child_cell())
    print(f"merge: {args.out}: top cell {top.name}, {children} cells below it, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
