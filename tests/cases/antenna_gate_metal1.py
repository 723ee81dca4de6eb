# ---------------------------------------------------------------
# antenna_gate_metal1.py    One gate under 100 um2 of Metal1 and no diode
# ---------------------------------------------------------------
# expect: Ant.b_Metal1
# Writes a GDS to CASE_OUTPUT whose top cell is named after this file: a
# transistor gate of 0.13 um2 whose poly pad carries a 100 x 1 um Metal1
# plate, a ratio of 769 against the kit's limit of 200.
import os
import pathlib

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(pathlib.Path(__file__).stem)


def put(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8
put(ACTIV, 0.0, 0.0, 1.0, 1.0)
put(GATPOLY, 0.435, -0.2, 0.565, 1.6)
put(GATPOLY, 0.3, 1.4, 0.7, 1.8)
put(CONT, 0.42, 1.52, 0.58, 1.68)
put(METAL1, 0.2, 1.3, 100.2, 2.3)
layout.write(os.environ["CASE_OUTPUT"])
print("antenna_gate_metal1: 1 gate, 100 um2 of Metal1")
