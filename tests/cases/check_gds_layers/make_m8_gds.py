#!/usr/bin/env python3
import sys

import klayout.db as db

# A 10 um block with an M7 strap, a V6 cut and one M8 strap (GDS 80/0) above them.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("reloc")
micron = int(1 / layout.dbu)
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 1 * micron, 10 * micron))
top.shapes(layout.layer(65, 0)).insert(db.Box(0, 0, micron // 32, micron // 32))
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 10 * micron, 1 * micron))
layout.write(sys.argv[1])
