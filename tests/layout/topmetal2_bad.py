# Bad TopMetal2 layout

# Run as: klayout -b -r tests/layout/topmetal2_bad.py -rd gds=FILE
# Writes two 10 um TopMetal2 straps 3 um apart over 100 um, which the
# TopMetal2 check must reject.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.Box(0, 0, 10000, 100000))
top.shapes(layer).insert(db.Box(13000, 0, 23000, 100000))
top.shapes(layer).insert(db.Box(100000, 0, 110000, 100000))
layout.write(gds)
print(f"topmetal2_bad: wrote {gds}")
