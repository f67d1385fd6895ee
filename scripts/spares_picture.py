#!/usr/bin/env python3
"""Draws the spare groups of a layout over its die and macros."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_")


def read_def(path):
    cells = {}
    die = None
    units = 1000
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None:
        raise SystemExit("spares_picture.py: %s has no DIEAREA" % path)
    return cells, die, units


def lef_size(lef_dir, master, units):
    with open("%s/%s.lef" % (lef_dir, master)) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if match is None:
        raise SystemExit("spares_picture.py: no SIZE in the LEF of %s" % master)
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    cells, die, units = read_def(args.layout)
    groups = {}
    for name, (_master, x, y) in cells.items():
        match = SPARE.match(name)
        if match:
            x0, y0, x1, y1 = groups.get(match.group(1), (x, y, x, y))
            groups[match.group(1)] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
    if not groups:
        raise SystemExit("spares_picture.py: %s holds no spare cells" % args.layout)

    # DRAWING
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "spare"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for name, (master, x, y) in cells.items():
        if master.startswith("fake"):
            width, height = lef_size(args.lef_dir, master, units)
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + width, y + height))
    # Each group is drawn 1.5 um larger all round than its cells' origins, so
    # that it shows at the picture's scale.
    mark = int(1.5 * units)
    for x0, y0, x1, y1 in groups.values():
        top.shapes(layers["spare"]).insert(db.Box(x0 - mark, y0 - mark, x1 + mark, y1 + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().cell("spares").cell_index(), cellview)
    colours = {"die": 0x000000, "macro": 0x808080, "spare": 0xe02020}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, cellview + 1)
        properties.frame_color = colours[kind]
        properties.fill_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print("spares_picture.py: %d groups written to %s" % (len(groups), args.out))


if __name__ == "__main__":
    main()
