#!/usr/bin/env python3
# ------------------------------------------------------------------
# stream_gds.py: routed DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"stream_gds.py: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        names.update(re.findall(r"^MACRO\s+(\S+)", text, re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="GDS of the kit's cells")
    parser.add_argument("--allow-empty", default="^$",
                        help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF paths in the technology file count from the DEF's folder, so
    # the reader gets every LEF by its absolute path instead
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        fail(f"{args.def_file}: no top cell")

    # Cell layouts of the kit
    libraries = []
    kit_cells = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            fail(f"{path}: database unit {library.dbu} differs from the layout's {layout.dbu}")
        libraries.append(library)
        for cell in library.each_cell():
            kit_cells.setdefault(cell.name, cell)

    # Each LEF macro takes the kit's layout in place of its abstract;
    # vias and the top cell stay as the reader made them
    masters = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        if cell.name in kit_cells:
            cell.clear()
            cell.copy_tree(kit_cells[cell.name])
            replaced += 1
        elif allow_empty.search(cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    layout.cleanup()
    writer = technology.save_layout_options
    layout.write(args.output, writer)
    print(f"stream_gds.py: {replaced} cells from the kit, {len(empty)} left empty "
          f"({', '.join(sorted(empty))}), written to {args.output}")


if __name__ == "__main__":
    main()
