# Bad antenna layout

# Run as: klayout -b -r tests/layout/antenna_bad.py -rd gds=FILE
# Draws four gates of 0.2 um2. The first three lie on Metal2 plates of
# 60 um2 (a ratio of 300 against the limit of 200):
#   x = 0 um    no diode (a fault for the kit's deck and the strict one)
#   x = 100 um  a diode joined on Metal1 (clean for both)
#   x = 200 um  a diode joined only through Metal3 (a fault for the strict
#               deck alone, since the diode is not joined while Metal2 is
#               etched)
#   x = 300 um  no diode, a Metal2 plate of 30 um2 (a ratio of 150, listed
#               by the check as under the limit)
# The antenna check must fail the first and the third gate, list the fourth
# as under the limit, and not report the second.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    layout.layer(number, 0) for number in (1, 5, 6, 8, 19, 10, 29, 30))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def gate_net(x, plate_um=60.0):
    # Transistor: 1.0 um of Activ crossed by 0.2 um of GatPoly
    box(ACTIV, x, 0.0, x + 1.0, 1.0)
    box(GATPOLY, x + 0.4, -0.3, x + 0.6, 2.0)
    box(GATPOLY, x + 0.3, 1.5, x + 0.7, 1.9)
    box(CONT, x + 0.42, 1.62, x + 0.58, 1.78)
    box(METAL1, x + 0.3, 1.5, x + 0.7, 1.9)
    box(VIA1, x + 0.405, 1.605, x + 0.595, 1.795)
    # Metal2 plate, 1 um wide
    box(METAL2, x + 0.2, 1.4, x + 1.2, 1.4 + plate_um)


def diode(x, y):
    # Diode of 1 um2 with its contact and Metal1
    box(ACTIV, x, y, x + 1.0, y + 1.0)
    box(CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)


gate_net(0.0)

gate_net(100.0)
diode(102.0, 1.2)
box(METAL1, 100.3, 1.5, 102.7, 1.9)

gate_net(200.0)
diode(203.0, 10.0)
box(VIA1, 203.405, 10.405, 203.595, 10.595)
box(METAL2, 203.3, 10.3, 203.7, 10.7)
box(VIA2, 203.405, 10.405, 203.595, 10.595)
box(VIA2, 200.605, 10.405, 200.795, 10.595)
box(METAL3, 200.5, 10.3, 203.7, 10.7)

gate_net(300.0, plate_um=30.0)

layout.write(gds)
print(f"antenna_bad: wrote {gds}")
