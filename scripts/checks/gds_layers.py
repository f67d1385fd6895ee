#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

PURPOSES = ("drawing", "pin", "label", "net", "blockage")

# The layout of both files and its layers, shared with the worker processes
# that inherit it at the fork.
merged = None
tops = None
store = None


class ReadError(Exception):
    pass


# LAYER NAMES
def read_layer_names(platform):
    """Name and mask of each GDS layer and datatype in the kit's KLayout files."""
    names = {}
    properties_file = os.path.join(platform, "KLayout", "asap7.lyp")
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        for properties in ElementTree.parse(properties_file).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            # The kit's names begin with the layer and datatype (19 / 0 M1 drawing).
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", " ".join((properties.findtext("name") or "").split()))
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
        layer_map = ElementTree.parse(technology_file).findtext(".//lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError("cannot read the kit's layer names: %s" % error)
    if not names:
        raise ReadError("%s names no layers" % properties_file)

    # The LEF/DEF map of the technology file names the layers that the
    # properties file leaves out, such as the die area.
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name.replace(".", " "))

    layers = {}
    for key, name in names.items():
        words = name.split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            mask = " ".join(words[:-1])
            label = mask if words[-1].lower() == "drawing" else "%s %s" % (mask, words[-1].lower())
        else:
            mask = label = name
        layers[key] = (label, mask)
    return layers


# LAYOUTS
def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError("cannot read %s: %s" % (path, str(error).split("\n")[0]))
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise ReadError("%s has %d top cells, not one" % (path, len(top_cells)))
    return layout, top_cells[0]


def contents(top, index):
    """Whether the layer under a top cell is empty, holds texts alone or shapes."""
    if top.bbox_per_layer(index).empty():
        return "-"
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths
    return "texts" if shapes.at_end() else "shapes"


def compare_layer(key):
    """What each top holds on one layer, and the area and bounding box in um of
    the flattened difference."""
    index = merged.find_layer(*key)
    present = [contents(top, index) for top in tops]
    first = kdb.Region(tops[0].begin_shapes_rec(index), store)
    second = kdb.Region(tops[1].begin_shapes_rec(index), store)
    difference = first ^ second
    if difference.is_empty():
        return key, present, 0.0, None
    box = difference.bbox().to_dtype(merged.dbu)
    return key, present, difference.area() * merged.dbu * merged.dbu, (box.left, box.bottom, box.right, box.top)


def start_worker():
    global store
    store = kdb.DeepShapeStore()
    store.threads = 1


def main():
    global merged, tops
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("old", help="GDS of the release it replaces")
    parser.add_argument("--allowed", required=True,
                        help="comma-separated masks that may differ, such as M2,V2,M3")
    parser.add_argument("--out", required=True, help="file for the masks that differ, one a line")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.monotonic()

    # A list left from an earlier run must not stand for this one.
    if os.path.exists(args.out):
        os.remove(args.out)

    layers = read_layer_names(args.platform)
    known = {mask for _, mask in layers.values()}
    allowed = [name.strip() for name in args.allowed.split(",") if name.strip()]
    unknown = [name for name in allowed if name not in known]
    if unknown:
        raise ReadError("the allowed set names %s, which the kit's layer names do not hold" % ", ".join(unknown))

    # BOTH FILES IN ONE LAYOUT
    # Deep regions combine only within one layout, so the old top is copied
    # under the new one's layout with its own cells.
    merged, new_top = read_gds(args.new)
    old_layout, old_top = read_gds(args.old)
    if abs(merged.dbu - old_layout.dbu) > 1e-12:
        raise ReadError("database units differ: %g um in %s, %g um in %s" % (merged.dbu, args.new, old_layout.dbu, args.old))
    copy = merged.create_cell(old_top.name + "$old")
    copy.copy_tree(old_top)
    tops = (new_top, copy)
    keys = sorted((merged.get_info(index).layer, merged.get_info(index).datatype) for index in merged.layer_indexes()
                  if any(not top.bbox_per_layer(index).empty() for top in tops))
    if not keys:
        raise ReadError("neither %s nor %s holds a shape" % (args.new, args.old))
    read_time = time.monotonic() - started

    # XOR BY LAYER
    threads = max(1, min(args.threads, len(keys)))
    with multiprocessing.get_context("fork").Pool(threads, initializer=start_worker) as pool:
        results = {key: rest for key, *rest in pool.imap_unordered(compare_layer, keys)}

    # REPORT
    print("mask comparison of %s (new) with %s (old)" % (args.new, args.old))
    print("%-12s %-8s %-10s %-6s %-6s %-7s %14s  %s" % ("layer", "gds", "mask", "new", "old", "differs",
                                                          "area um2", "difference box um"))
    differing = []
    for key in keys:
        label, mask = layers.get(key, ("%d/%d" % key, "%d/%d" % key))
        present, area, box = results[key]
        differs = "yes" if box else "texts" if "shapes" not in present else "no"
        print("%-12s %-8s %-10s %-6s %-6s %-7s %14.4f  %s" % (
            label, "%d/%d" % key, mask, present[0], present[1], differs, area,
            "(%.3f %.3f) (%.3f %.3f)" % box if box else "-"))
        if box and mask not in differing:
            differing.append(mask)
    print("Layers of texts alone are not compared, since labels make no mask.")

    with open(args.out, "w") as handle:
        handle.write("# Masks that differ between %s and %s\n" % (args.new, args.old))
        handle.write("".join(name + "\n" for name in differing))

    print("masks that differ: %s" % (" ".join(differing) or "none"))
    print("M1 differs: %s" % ("yes" if "M1" in differing else "no"))
    print("read %.1f s, compared %d layers in %.1f s on %d processes" % (
        read_time, len(keys), time.monotonic() - started - read_time, threads))
    outside = [mask for mask in differing if mask not in allowed]
    if outside:
        print("MASK CHECK FAIL: %s differ%s, outside the allowed set %s" % (
            " ".join(outside), "s" if len(outside) == 1 else "", ",".join(allowed) or "(none)"))
        return 1
    print("MASK CHECK PASS: the masks that differ are within the allowed set %s" % (",".join(allowed) or "(none)"))
    return 0


if __name__ == "__main__":
    # A file or name that cannot be read fails with status 2, apart from a
    # failed rule.
    try:
        status = main()
    except ReadError as error:
        print("MASK CHECK FAIL: %s" % error)
        status = 2
    except Exception:
        traceback.print_exc()
        print("MASK CHECK FAIL: the comparison did not run to its end")
        status = 2
    sys.exit(status)
