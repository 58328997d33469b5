#!/usr/bin/env python3
"""Picture of an ECO's cells on the layout"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

LAYERS = {
    "cells": (1, 0xc8c8c8, 0x909090),
    "blocks": (2, 0xf0a0a8, 0xc04060),
    "added": (3, 0xff2020, 0xff2020),
    "die": (4, 0x000000, 0x404040),
    "wires": (5, 0x2040ff, 0x2040ff),
}


# Read the cells' sizes from LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Read the die and the placed cells from DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                                        text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if place:
            cells.append((match.group(1), match.group(2), int(place.group(1)) / units,
                          int(place.group(2)) / units, place.group(3)))
    return die, cells


# The wires of the named nets, as rectangles
def draw_wires(path, names, shapes):
    if not names:
        return 0
    from metal_route import shapes as wire_shapes, split_nets
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    _, statements, _, _ = split_nets(text, path)
    count = 0
    for name in names:
        if name not in statements:
            raise SystemExit(f"{path} has no net {name}")
        rects, _ = wire_shapes(statements[name], name)
        for _, x1, y1, x2, y2 in rects:
            shapes.insert(db.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--marked", required=True, help="file with the names of the added cells")
    parser.add_argument("--window", nargs=4, type=float, help="x1 y1 x2 y2 in microns")
    parser.add_argument("--nets", nargs="*", default=[], help="nets whose wires are drawn")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    marked = {line.strip() for line in open(args.marked) if line.strip()}

    # Draw every cell outline, with the added ones on a layer of their own
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer = {name: layout.layer(number, 0) for name, (number, fill, frame) in LAYERS.items()}
    top.shapes(layer["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]).enlarged(0.0, 0.0))
    drawn = 0
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "added" if name in marked else ("blocks" if width > 5 and height > 5 else "cells")
        top.shapes(layer[kind]).insert(db.DBox(x, y, x + width, y + height))
        drawn += kind == "added"
    wired = draw_wires(args.def_file, args.nets, top.shapes(layer["wires"]))
    view.select_cell(top.cell_index(), index)
    view.add_missing_layers()

    # Colour the layers, the added cells last so that they lie on top
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        for name, (number, fill, frame) in LAYERS.items():
            if node.source_layer == number:
                node.fill_color = fill
                node.frame_color = frame
                node.dither_pattern = 0 if name != "die" else 1
                node.width = 1 if name not in ("added", "wires") else 2
        iterator.next()
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    window = args.window or die
    view.zoom_box(db.DBox(*window))
    height = int(args.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}: {drawn} of {len(marked)} added cells drawn" +
          (f", {wired} wire shapes of {len(args.nets)} nets" if args.nets else ""))
    if drawn != len(marked):
        raise SystemExit(f"{len(marked) - drawn} added cells were not found in {args.def_file}")


if __name__ == "__main__":
    main()
