# Generator of the bad inputs for make drc-tm2-selftest: a cell named hanoi
# with two TopMetal2 lines 100 um long and 4 um apart, which break the kit's
# rule TM2.bR (5 um beside a line wider than 5 um over a run of more than
# 50 um) and no other TopMetal2 rule. In case wide_beside_wide both lines are
# 10 um wide, which the kit's deck leaves out; in case narrow_beside_wide one
# is 4 um wide, which the kit's deck flags too. The GDS is written at run time
# and not kept in the repository.
import sys

import klayout.db as db

cases = {
    "wide_beside_wide": [(0.0, 0.0, 100.0, 10.0), (0.0, 14.0, 100.0, 24.0)],
    "narrow_beside_wide": [(0.0, 0.0, 100.0, 4.0), (0.0, 8.0, 100.0, 18.0)],
}
if len(sys.argv) != 3 or sys.argv[1] not in cases:
    sys.exit(f"usage: tm2_spacing.py {{{'|'.join(cases)}}} OUT.gds")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hanoi")
topmetal2 = layout.layer(134, 0)
for box in cases[sys.argv[1]]:
    top.shapes(topmetal2).insert(db.DBox(*box))
layout.write(sys.argv[2])
