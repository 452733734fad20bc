#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_gds.py : hand-off GDS read back in KLayout
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="cells that must be merged in")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"views_gds: {args.gds} has no cell {args.top}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"views_gds: {args.gds} has top cells {tops}, not {args.top} alone")

    box = top.dbbox()
    empty = []
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None or cell.dbbox().empty() or cell.is_ghost_cell():
            empty.append(name)
    if box.empty() or empty:
        sys.exit(f"views_gds: {args.gds} is empty or lacks the layout of {empty}")

    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    drawn = sum(1 for index in layout.layer_indexes() if not top.begin_shapes_rec(index).at_end())
    print(f"views_gds: {args.top} {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, shapes on {drawn} of {len(layout.layer_indexes())} layers, "
          f"merged {' '.join(args.cells) or 'nothing'}, without layout {' '.join(ghosts) or 'none'}")


if __name__ == "__main__":
    main()
