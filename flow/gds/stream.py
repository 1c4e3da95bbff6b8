# ============================================================================
# stream.py : GDS of a routed level from its DEF and cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # LEF paths are given in full, so the DEF may sit in any folder
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

    # Cells keep the DEF's abstract until their layout replaces it; vias
    # and fill that the DEF defines stay as read
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and is kept as an empty cell")
            else:
                print(f"stream: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"stream: ERROR {cell.name} is an orphan cell")
            errors += 1

    output.write(arguments.out)
    print(f"stream: wrote {arguments.out}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
