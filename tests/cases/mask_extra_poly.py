#!/usr/bin/env python3
import sys

import klayout.db as db

source, output = sys.argv[1], sys.argv[2]
x, y = float(sys.argv[3]), float(sys.argv[4])

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source} has {len(tops)} top cells")
tops[0].shapes(layout.layer(66, 20)).insert(db.DBox(x, y, x + 0.15, y + 1.0))
layout.write(output)
