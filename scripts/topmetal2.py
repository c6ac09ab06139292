# TopMetal2 wide-line spacing

# Run as: klayout -b -r scripts/topmetal2.py -rd gds=FILE
# TopMetal2 lines wider than 5 um that run side by side with another line for
# over 50 um must stand 5 um apart (the kit's TM2.bR, which its deck leaves
# out). Every datatype of layer 134 counts, pins and fill included.

import sys

import klayout.db as db

LAYER = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"topmetal2: FAIL {message}")
    sys.exit(1)


path = globals().get("gds")
if not path:
    fail("no GDS given (-rd gds=FILE)")
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"cannot read {path}: {error}")
top = layout.top_cells()
if len(top) != 1:
    fail(f"{path} has {len(top)} top cells")
top = top[0]
print(f"topmetal2: reading {path}, top cell {top.name}")

# Collect every datatype of the layer
region = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == LAYER:
        region += db.Region(top.begin_shapes_rec(index))
region.merge()
dbu = layout.dbu
print(f"topmetal2: {region.count()} merged shapes on layer {LAYER}")

# Find wide lines and their close neighbours
half = int(round(WIDE_UM / 2 / dbu))
wide = region.sized(-half).sized(half) & region
pairs = wide.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                         None, int(round(RUN_UM / dbu)))
others = wide.separation_check(region - wide, int(round(SPACE_UM / dbu)), False,
                               db.Metrics.Projection, None, int(round(RUN_UM / dbu)))
violations = pairs.count() + others.count()
for edge_pair in list(pairs.each())[:10] + list(others.each())[:10]:
    box = edge_pair.bbox()
    print(f"topmetal2: violation at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
if violations:
    fail(f"{violations} wide TopMetal2 line pairs closer than {SPACE_UM} um over {RUN_UM} um")
print(f"topmetal2: pass, {wide.count()} wide lines, no pair closer than {SPACE_UM} um over {RUN_UM} um")
