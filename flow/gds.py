import argparse
import os
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="rxcorr")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--allow-empty", default="fake.*",
                        help="cells that may stay empty, as a regular expression")
    return parser.parse_args()


def load_options(platform):
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    # The technology file names its LEF relative to the flow's folder, and a
    # DEF read from elsewhere would lose its vias with only a warning. The
    # cell and macro LEFs give each cell its size, without which the reader
    # places every flipped row and mirrored macro one cell height off.
    lef_folder = os.path.join(platform, "lef")
    cell_lefs = sorted(
        os.path.join(lef_folder, name)
        for name in os.listdir(lef_folder)
        if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_.*\.lef$", name) or re.match(r"fake(ram|regfile).*\.lef$", name)
    )
    options.lefdef_config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + cell_lefs
    return options


def main():
    arguments = parse_arguments()
    platform = os.path.abspath(arguments.platform)
    cell_gds = sorted(
        os.path.join(platform, "gds", name)
        for name in os.listdir(os.path.join(platform, "gds"))
        if re.match(r"asap7sc7p5t_28_(R|L|SL)_.*\.gds$", name)
    )

    # DEF
    layout = kdb.Layout()
    layout.read(arguments.def_file, load_options(platform))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # The DEF reader makes stand-ins for the cells. They are emptied, so that
    # each takes its drawing from the kit's GDS alone.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    for path in cell_gds:
        layout.read(path)

    # TOP TREE
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # EMPTY CELLS
    # The kit ships no layout for its fake memories, so they stay empty as
    # abstracts. Any other empty cell is an error.
    allowed = re.compile(arguments.allow_empty)
    errors = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed.match(cell.name):
            print(f"empty by design: {cell.name}")
        else:
            errors.append(f"no layout for cell {cell.name}")
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    if errors:
        sys.exit("\n".join(errors))

    # No dates in the header, so that one DEF always gives the same bytes.
    save_options = kdb.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out, save_options)
    print(f"wrote {arguments.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
