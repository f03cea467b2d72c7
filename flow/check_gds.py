# ==========================================================================
# check_gds.py : no TopMetal2 shape anywhere in the block's GDS
# ==========================================================================

import sys

import klayout.db as db

# TopMetal2 belongs to the chip; every datatype of GDS layer 134 counts
TOP_METAL2 = 134

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOP_METAL2:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if found < 10:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(f"TopMetal2 {info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name} at {box}")
        found += 1
        shapes.next()

layers = len(list(layout.layer_indexes()))
if layers == 0 or top is None:
    print(f"FAIL {gds_file} holds no layout")
    sys.exit(1)
print(f"{'PASS' if found == 0 else 'FAIL'} TopMetal2: {found} shapes in {top.name} over {layers} layers")
sys.exit(1 if found else 0)
