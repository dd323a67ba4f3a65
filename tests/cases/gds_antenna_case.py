# Planted fault for scripts/check_gds_antenna.py (check-gds-antenna-fault): gates on long met1 without a diode below met2
# expect: antenna/met1
#
# $PYTHON_EXE tests/cases/gds_antenna_case.py OUT.gds writes a top cell 'case' with three gates (0.15 um2 of poly
# over diffusion), each with a 200 um met1 wire on its poly through licon, li1 and mcon, about 930 times the
# gate's area in met1 side area:
#   - x = 0: nothing else on the net, a miss on met1 (limit 400 without diffusion);
#   - x = 20: a diode (diffusion) joined to the gate's li1, which lifts the limit above the ratio: no miss;
#   - x = 40: the same diode joined only through met2 at the wire's far end, which the met1 wire does not
#     reach below met2: a miss on met1.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


DIFF, POLY, LICON, LI1, MCON, MET1, VIA, MET2 = (65, 20), (66, 20), (66, 44), (67, 20), (67, 44), (68, 20), (68, 44), (69, 20)
for x, diode in ((0.0, None), (20.0, "li1"), (40.0, "met2")):
    box(DIFF, x, 0.0, x + 0.6, 1.0)
    box(POLY, x + 0.225, -0.2, x + 0.375, 2.0)
    box(POLY, x + 0.1, 1.5, x + 0.5, 2.0)
    box(LICON, x + 0.215, 1.665, x + 0.385, 1.835)
    box(MCON, x + 0.215, 2.0, x + 0.385, 2.17)
    box(MET1, x + 0.1, 1.9, x + 0.5, 2.3)
    box(MET1, x + 0.1, 1.9, x + 0.24, 201.9)
    if diode is None:
        box(LI1, x + 0.1, 1.5, x + 0.5, 2.3)
        continue
    box(DIFF, x + 1.0, 1.5, x + 1.6, 2.0)
    box(LICON, x + 1.215, 1.665, x + 1.385, 1.835)
    if diode == "li1":
        box(LI1, x + 0.1, 1.5, x + 1.65, 2.3)
        continue
    box(LI1, x + 0.1, 1.5, x + 0.5, 2.3)
    box(LI1, x + 0.95, 1.45, x + 1.65, 2.05)
    box(MCON, x + 1.215, 1.665, x + 1.385, 1.835)
    box(MET1, x + 0.95, 1.45, x + 1.65, 2.05)
    box(VIA, x + 1.2, 1.65, x + 1.35, 1.8)
    box(VIA, x + 0.095, 201.7, x + 0.245, 201.85)
    box(MET2, x + 1.1, 1.6, x + 1.45, 202.0)
    box(MET2, x + 0.05, 201.6, x + 1.45, 202.0)
layout.write(sys.argv[1])
print(f"gds_antenna_case: {sys.argv[1]} written")
