#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology file whose LEF/DEF layer map is used")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells, read over the DEF's masters")
    parser.add_argument("--empty", action="append", default=[], help="masters allowed without a layout (glob)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    # Masters stay empty here and take their shapes from the cells' GDS below.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gives {len(tops)} top cells")
    top = tops[0]

    # MASTERS
    masters = set()
    for instance in top.each_inst():
        masters.add(instance.cell.name)

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in arguments.gds:
        layout.read(path, merge)

    # Every master used must have shapes now, unless its layout is known to be missing.
    empty = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty):
                empty.append(name)
    if empty:
        sys.exit(f"gds: {len(empty)} masters have no layout: {' '.join(empty[:20])}")

    # Cells of the libraries that the design doesn't use are dropped.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(arguments.out, save)
    print(f"gds: {arguments.out}, top {top.name}, {len(masters)} masters, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
