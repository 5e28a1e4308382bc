import sys

import klayout.db as db

# One gate of 0.13 x 1.0 um under 100 um2 of Metal1 with no diode, a
# ratio of about 770 against the limit of 200.
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(sys.argv[2])


def box(layer, left, bottom, right, top):
    shape = db.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000))
    cell.shapes(layout.layer(layer, 0)).insert(shape)


box(1, 0.0, 0.0, 0.5, 1.0)  # Activ
box(5, 0.2, -0.3, 0.33, 1.5)  # GatPoly
box(5, 0.1, 1.3, 0.43, 1.63)
box(6, 0.18, 1.38, 0.34, 1.54)  # Cont
box(8, 0.0, 1.3, 0.43, 1.63)  # Metal1
box(8, 0.1, 1.3, 100.1, 2.3)
layout.write(sys.argv[1])
