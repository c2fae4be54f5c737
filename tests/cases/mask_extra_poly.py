#!/usr/bin/env python3
import sys

import klayout.db as db

source, output = sys.argv[1], sys.argv[2]
x, y = float(sys.argv[3]), float(sys.argv[4])
# Poly by default; "li1" as a fifth argument draws the box on li1 instead.
layer = (67, 20) if len(sys.argv) > 5 and sys.argv[5] == "li1" else (66, 20)

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source} has {len(tops)} top cells")
tops[0].shapes(layout.layer(*layer)).insert(db.DBox(x, y, x + 0.15, y + 1.0))
layout.write(output)
