# Bad layout for the extra DRC check

# Run as: klayout -b -r tests/layout/extra_drc_bad.py -rd gds=FILE [-rd case=clip]
# Draws a 300 x 150 um block that the check cuts into two windows at x = 150 um:
# a 40 um Metal1 plate centred on the window line (Slt.c.M1, no slit in a plate
# over 30 um wide; each half alone is 20 um wide), a 0.08 um2 Metal1 island
# 0.3 um left of the line (M1.d), one sg13g2_fill_1, whose bare cell breaks
# pSD.k by itself, and a stand-in SRAM of 100 x 110 um. The SRAM holds a
# Metal1 island in its interior, which its abstract clears, a 0.1 um2 Metal4
# island (M4.d), which its abstract keeps, a 0.1 um2 Metal2 island in its
# ring 15 um above the cut (M2.d), and a Metal2 strap across the cut, whose
# 0.3 um stub left by the cut breaks M2.d on the cut. The block draws a
# 0.1 um2 Metal2 island over the SRAM's ring and a 0.1 um2 Metal4 island
# across the cut.
# With case=clip, the block holds only the SRAM with its strap across the cut.

import os

import klayout.db as db

case = globals().get("case", "bad")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("extra_drc_bad")
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
metal4 = layout.layer(50, 0)
boundary = layout.layer(189, 4)
top.shapes(boundary).insert(db.Box(0, 0, 300000, 150000))

# Draw the stand-in SRAM, its cut 30 um inside the outline
sram = layout.create_cell("RM_IHPSG13_1P_standin")
sram.shapes(boundary).insert(db.Box(0, 0, 100000, 110000))
sram.shapes(metal2).insert(db.Box(40000, 75000, 40200, 80300))
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(190000, 20000)))

if case == "bad":
    sram.shapes(metal1).insert(db.Box(45000, 50000, 45200, 50400))
    sram.shapes(metal4).insert(db.Box(55000, 50000, 55200, 50500))
    sram.shapes(metal2).insert(db.Box(50000, 95000, 50200, 95500))

    # Draw the two faults on the window line
    top.shapes(metal1).insert(db.Box(130000, 55000, 170000, 95000))
    top.shapes(metal1).insert(db.Box(149500, 20000, 149700, 20400))

    # Draw the block's faults over the SRAM
    top.shapes(metal2).insert(db.Box(205000, 60000, 205200, 60500))
    top.shapes(metal4).insert(db.Box(250000, 99800, 250200, 100300))

    # Place a kit cell well away from all of them
    library = db.Layout()
    library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    fill = layout.create_cell("sg13g2_fill_1")
    fill.copy_tree(library.cell("sg13g2_fill_1"))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(30000, 130000)))
elif case != "clip":
    raise SystemExit(f"extra_drc_bad: unknown case {case}")

layout.write(gds)
print(f"extra_drc_bad: wrote {gds} ({case})")
