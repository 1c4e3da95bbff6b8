# ============================================================================
# count_cells.py : streamed GDS read back against the database
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the instances and shapes of a streamed GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instances", type=int, required=True, help="instances in the database")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without layout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)

    faults = []
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: FAIL no top cell {arguments.top} in {arguments.gds}")

    # Vias that the DEF defines are cells too, and are counted apart
    instances = 0
    vias = 0
    masters = set()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            vias += 1
        else:
            instances += 1
            masters.add(name)
    top_shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    for name in empty:
        if allowed is None or not allowed.fullmatch(name):
            faults.append(f"{name} is empty")

    if instances != arguments.instances:
        faults.append(f"{instances} instances in the GDS, {arguments.instances} in the database")
    if top_shapes == 0 or vias == 0:
        faults.append("no wiring in the top cell")

    print(f"gds: {arguments.gds} top {arguments.top}")
    print(f"gds: {instances} instances of {len(masters)} cells, {vias} vias and {top_shapes} shapes in the top cell")
    print(f"gds: empty cells allowed: {', '.join(empty) if empty else 'none'}")
    for fault in faults:
        print(f"gds: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("gds: PASS")


if __name__ == "__main__":
    main()
