#!/usr/bin/env python3
"""Draws where a metal-only fix took its spare cells: the die, the macros,
the spare cells left as they were and the spare cells that the fix uses."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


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
        raise SystemExit("picture.py: %s has no DIEAREA" % path)
    return cells, die, units


def macro_size(lef_dir, master, units):
    with open("%s/%s.lef" % (lef_dir, master)) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if match is None:
        raise SystemExit("picture.py: no SIZE in the LEF of %s" % master)
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fix", help="the fix's final DEF")
    parser.add_argument("--used", required=True, help="used-spare list")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    cells, die, units = read_def(args.fix)
    with open(args.used) as handle:
        used = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    missing = [name for name in used if name not in cells]
    if missing:
        raise SystemExit("picture.py: %d used spares are not in the DEF, such as %s" % (len(missing), missing[0]))
    spares = [name for name in cells if name.startswith(args.prefix) and name not in used]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "spare", "used"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for name, (master, x, y) in cells.items():
        if master.startswith("fake"):
            width, height = macro_size(args.lef_dir, master, units)
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + width, y + height))
    for kind, names, size in (("spare", spares, 0.5), ("used", used, 0.9)):
        mark = int(size * units)
        for name in names:
            _master, x, y = cells[name]
            top.shapes(layers[kind]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().cell("eco").cell_index(), cellview)
    colours = {"die": 0x000000, "macro": 0x808080, "spare": 0x90b0ff, "used": 0xe02020}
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
    print("picture.py: %d used spares, %d left, written to %s" % (len(used), len(spares), args.out))


if __name__ == "__main__":
    main()
