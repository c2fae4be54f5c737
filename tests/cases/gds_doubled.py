#!/usr/bin/env python3
"""Inputs for scripts/gds_duplicates.py: a copy of a GDS whose cell CELL holds
each of its shapes twice, as the top's GDS merge leaves a kit cell; with
--shift, one copy of one poly shape stands 5 nm to the right, which changes
the poly mask and must fail. Run with KLayout's Python."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cell", default="sky130_fd_sc_hd__conb_1")
parser.add_argument("--shift", action="store_true")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
cell = layout.cell(arguments.cell)
if cell is None:
    raise SystemExit(f"{arguments.source} has no cell {arguments.cell}")
poly = layout.find_layer(66, 20)
for index in layout.layer_indexes():
    shapes = list(cell.shapes(index).each())
    for number, shape in enumerate(shapes):
        copy = cell.shapes(index).insert(shape)
        if arguments.shift and index == poly and number == 0:
            copy.transform(db.Trans(5, 0))
layout.write(arguments.target)
