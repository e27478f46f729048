import os
import sys

import pya

# Global density of each metal over the die, drawn shapes and fill merged, as a
# figure beside the drc deck's verdict. The GDS stage fills Metal1 only over
# plain fill cells, so rows of decap cells hold their cells' Metal1 alone.
gds_file = os.environ["DENSITY_GDS"]
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
datatypes = (0, 2, 22)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top is None:
    sys.exit(f"{gds_file} has no single top cell")
die = top.bbox()
if die.empty():
    sys.exit(f"{gds_file} is empty")
store = pya.DeepShapeStore()
for name, number in layers.items():
    region = pya.Region()
    found = False
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found = True
            region += pya.Region(top.begin_shapes_rec(index), store)
    if not found:
        sys.exit(f"{gds_file} holds no {name} layer")
    print(f"{name} density {100 * region.merged().area() / die.area():.2f}% of the die")
