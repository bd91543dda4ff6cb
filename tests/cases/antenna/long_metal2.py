"""Writes a GDS in which one gate hangs on a 20 x 20 um Metal2 plate whose diode is joined only
through Metal3. The kit's antenna deck counts the diode and passes it; the stricter deck must not."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = 1, 5, 6, 8, 19, 10, 29, 30

# gate of 0.13 x 0.5 um, its poly taken out to a contact
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.435, -0.2, 0.565, 1.3)
box(GATPOLY, 0.3, 1.0, 0.7, 1.4)
box(CONT, 0.42, 1.12, 0.58, 1.28)
box(METAL1, 0.3, 1.0, 0.7, 1.4)
box(VIA1, 0.41, 1.11, 0.59, 1.29)

# the antenna: a Metal2 plate joined to the gate
box(METAL2, 0.0, 1.0, 20.0, 21.0)

# diode reached from the plate only through Metal3
box(VIA2, 19.0, 19.0, 19.19, 19.19)
box(METAL3, 18.8, 18.8, 30.4, 19.4)
box(VIA2, 30.0, 19.0, 30.19, 19.19)
box(METAL2, 29.8, 18.8, 30.4, 19.4)
box(VIA1, 30.0, 19.0, 30.19, 19.19)
box(METAL1, 29.8, 17.0, 30.4, 19.4)
box(CONT, 30.02, 17.2, 30.18, 17.36)
box(ACTIV, 29.5, 16.5, 31.0, 18.0)

layout.write(sys.argv[1])
