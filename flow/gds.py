import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default=r"^fakeram7_", help="cells that may lack a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder. Every LEF
    # is given here by its full path instead, so the DEF can lie anywhere.
    lefdef.read_lef_with_def = False
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.def_file}")

    placed = {layout.cell(index).name for index in top.each_child_cell()}

    # CELL LAYOUTS
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    found = set()
    for name in sorted(placed):
        source = cells.cell(name)
        target = layout.cell(name)
        if source is None:
            continue
        target.clear()
        target.copy_tree(source)
        found.add(name)

    # Vias come from the DEF with their shapes, so only empty cells count.
    empty = {name for name in placed - found if layout.cell(name).bbox().empty()}
    missing = sorted(name for name in empty if not re.search(args.allow_empty, name))
    if missing:
        sys.exit(f"FAIL: {len(missing)} cells have no layout, e.g. {missing[:5]}")

    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [args.top]:
        sys.exit(f"FAIL: top cells are {top_cells}, expected {args.top} alone")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(found)} cell layouts, {len(empty)} empty cells ({', '.join(sorted(empty))})")


if __name__ == "__main__":
    main()
