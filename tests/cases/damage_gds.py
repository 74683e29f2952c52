#!/usr/bin/env python3
"""Copy of a GDS with one layer taken out of every cell, with the cells of a name emptied
(a macro left as its abstract would be), with one cell deleted, or with boxes added to cells."""
import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--drop-layer", metavar="LAYER/DATATYPE")
damage.add_argument("--empty-cells", metavar="REGEX", help="cells whose shapes and instances are removed")
damage.add_argument("--delete-cell", metavar="NAME", help="a cell removed from the library with its instances")
damage.add_argument("--add-box", nargs=6, action="append", metavar=("CELL", "LAYER/DATATYPE", "X1", "Y1", "X2", "Y2"),
                    help="a box in um drawn into a cell, repeated for more boxes")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
if args.drop_layer:
    number, datatype = (int(part) for part in args.drop_layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"{args.source} has no layer {args.drop_layer}")
    layout.delete_layer(index)
elif args.add_box:
    for name, layer, *corners in args.add_box:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"{args.source} has no cell {name}")
        number, datatype = (int(part) for part in layer.split("/"))
        cell.shapes(layout.layer(number, datatype)).insert(kdb.DBox(*(float(value) for value in corners)))
elif args.delete_cell:
    cell = layout.cell(args.delete_cell)
    if cell is None:
        sys.exit(f"{args.source} has no cell {args.delete_cell}")
    layout.delete_cell(cell.cell_index())
else:
    pattern = re.compile(args.empty_cells)
    emptied = [cell for cell in layout.each_cell() if pattern.fullmatch(cell.name)]
    if not emptied:
        sys.exit(f"{args.source} has no cell matching {args.empty_cells}")
    for cell in emptied:
        cell.clear()
layout.write(args.target)
