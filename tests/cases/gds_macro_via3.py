# Planted fault for scripts/check_gds_macros.py (check-gds-macros-fault): a via3 beside a via3 inside an SRAM
# expect: macro-drc/via3.2
#
# $PYTHON_EXE tests/cases/gds_macro_via3.py OUT.gds writes a top cell 'case' with the kit's 1 KB SRAM at the
# origin and one via3 cut of the block's, with its met3 and met4 pads, between two of the macro's own via3 cuts
# on its supply ring (x 5.53 to 5.73 um, y 391.77 to 391.97 and 392.45 to 392.65 um): 0.05 um from the upper
# one, against the rule's 0.2.
import os
import sys

import klayout.db as db

MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
out = sys.argv[1]
source = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "gds", MASTER + ".gds")
layout = db.Layout()
layout.read(source)
top = layout.create_cell("case")
top.insert(db.DCellInstArray(layout.cell(MASTER).cell_index(), db.DTrans()))
top.shapes(layout.layer(70, 44)).insert(db.DBox(5.53, 392.2, 5.73, 392.4))
top.shapes(layout.layer(70, 20)).insert(db.DBox(5.465, 392.135, 5.795, 392.465))
top.shapes(layout.layer(71, 20)).insert(db.DBox(5.43, 392.1, 5.83, 392.5))
top.write(out)
print(f"gds_macro_via3: {out} written")
