#!/usr/bin/env python3
"""Picture of a level's final layout with a set of its cells (an ECO's, or the spares) marked in red."""
import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("added")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", help="nets whose wires are drawn (blue)")
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = {line.strip().replace("\\", "") for line in open(args.added) if line.strip()}
    cell_sizes = sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = args.window

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    start_layer = layout.layer(1, 0)
    eco_layer = layout.layer(2, 0)
    block_layer = layout.layer(3, 0)
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(text[text.index("COMPONENTS"):text.index("END COMPONENTS")]):
        if master not in cell_sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = cell_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        if left > x1 or bottom > y1 or left + width < x0 or bottom + height < y0:
            continue
        name = name.replace("\\", "")
        layer = eco_layer if name in added else block_layer if master == "cpr_tile" or "fake" in master else start_layer
        top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))

    # WIRES
    # Each routed segment of a listed net as a box of the layer's width, vias left out.
    wire_layer = layout.layer(4, 0)
    drawn = 0
    if args.nets:
        wanted = {line.strip() for line in open(args.nets) if line.strip()}
        section = text[text.index("\nNETS "):text.index("END NETS")]
        for entry in section.split(";\n"):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if not found or found.group(1) not in wanted:
                continue
            drawn += 1
            for statement in re.split(r"\+\s+ROUTED|\bNEW\b", entry)[1:]:
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / units
                    y = previous[1] if y == "*" else int(y) / units
                    if previous is not None and (previous[0] == x or previous[1] == y):
                        half = 0.03
                        top.shapes(wire_layer).insert(db.DBox(min(previous[0], x) - half, min(previous[1], y) - half,
                                                              max(previous[0], x) + half, max(previous[1], y) + half))
                    previous = (x, y)

    gds = os.path.join(tempfile.mkdtemp(), "eco.gds")
    layout.write(gds)
    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    for layer, colour, dither in ((1, 0x7f8fa6, 0), (3, 0xd0d4dc, 2), (4, 0x1f5fd0, 0), (2, 0xe8412c, 0)):
        props = lay.LayerProperties()
        props.source = f"{layer}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.set_config("grid-visible", "false")
    view.save_image(args.out, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
    print(f"picture: {top.shapes(eco_layer).size()} cells marked, {top.shapes(start_layer).size()} others, "
          f"wires of {drawn} nets")


if __name__ == "__main__":
    main()
