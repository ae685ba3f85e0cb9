"""Merge the final DEF with the cell layouts into one GDS, the cells kept as instances."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", default="", help="cells that have no layout and stay empty (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The DEF, read with the platform's layer map. The LEF paths of the .lyt
    # count from its own folder, so the full list is given here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    library = db.Layout()
    for path in args.gds:
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds: cell layouts at {library.dbu} um a unit, the DEF at {layout.dbu}")

    # Each LEF macro's abstract gives way to its drawn layout
    macros = lef_macros(args.lef)
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        cell.clear()
        if library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif not (args.empty and re.fullmatch(args.empty, cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    layout.write(args.out)
    print(f"gds: {replaced} cell layouts, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
