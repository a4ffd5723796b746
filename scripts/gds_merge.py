import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--black-box", action="append", default=[], help="cells written empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # The platform's technology maps the DEF's layers to stream layers, and
    # each cell of the DEF takes its layout from the kit's GDS files.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layout_files = args.gds

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # The kit has no layout for the SRAMs, so they are written as empty
    # cells (black boxes) without their LEF abstract. Every other cell that
    # the design uses must have drawn shapes.
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.black_box:
            cell.clear_shapes()
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # cells of the kit's files that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index not in used:
            layout.delete_cell_rec(index)

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(args.output, writer)
    print(f"gds_merge: {args.output}, {len(used)} cells, top {args.top}")


if __name__ == "__main__":
    main()
