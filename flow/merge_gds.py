"""GDS of a routed level, merged from its DEF and the cells' layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the kit's layer map, each macro an empty cell named by its FOREIGN
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {arguments.def_file}, top cell {top.name}")

    # Fill the macros from the cells' layouts
    # A later file replaces a cell of the same name, so a block's own copy of a standard cell
    # does not double its shapes.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, cell_options)
        print(f"merge_gds: read {path}")

    # Refuse cells left empty, unless they are allowed to be
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    used = set(top.called_cells()) | {top.cell_index()}
    empty = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_empty() and index != top.cell_index():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout, as allowed")
            else:
                empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}", file=sys.stderr)
        return 1

    # Write the top cell and what it calls
    # Without timestamps, the same layout gives the same file, so a rebuild can be compared.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    save_options.select_cell(top.cell_index())
    layout.write(arguments.out, save_options)
    print(f"merge_gds: wrote {arguments.out}, {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
