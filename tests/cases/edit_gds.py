#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edit_gds.py  Copy of a GDS with one shape added
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one box added to one cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype of the box, such as 72/20")
    parser.add_argument("--box", default="10,10,12,12", help="x1,y1,x2,y2 in um")
    parser.add_argument("--cell", help="cell to draw in; default the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"edit_gds: {args.gds} has {len(tops)} top cells", file=sys.stderr)
        return 1
    cell = layout.cell(args.cell) if args.cell else tops[0]
    if cell is None:
        print(f"edit_gds: no cell {args.cell} in {args.gds}", file=sys.stderr)
        return 1
    layer, datatype = (int(value) for value in args.layer.split("/"))
    x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(args.out)
    print(f"edit_gds: {args.out} holds one more box on {layer}/{datatype} at ({x1} {y1}) ({x2} {y2}) um in {cell.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
