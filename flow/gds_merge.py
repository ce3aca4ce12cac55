import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are named here instead, and the
    # cells' LEF geometry is left out: every cell takes its layout from the GDS libraries.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    for library in args.gds:
        layout.read(library)

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(name):
            empty.append(name)
        else:
            print(f"gds merge: ERROR {name} has no layout")
            errors += 1
    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in orphans:
        print(f"gds merge: ERROR {name} is not placed in {args.top}")
        errors += 1
    if errors:
        sys.exit(f"gds merge: {errors} errors")

    layout.write(args.output)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds merge: {args.output}, {instances} instances of {len(placed)} cells;"
          f" without layout, as allowed: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
