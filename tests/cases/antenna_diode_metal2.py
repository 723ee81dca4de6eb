# ---------------------------------------------------------------
# antenna_diode_metal2.py    A diode that joins the gate's Metal1 only on Metal2
# ---------------------------------------------------------------
# expect: Ant.b_Metal1
# Writes a GDS to CASE_OUTPUT whose top cell is named after this file: the
# gate and Metal1 plate of antenna_gate_metal1.py, with a 1 um2 diffusion
# whose own Metal1 island joins the plate through Via1 and Metal2. The kit's
# deck counts the diode for every layer; in the strict reading it counts
# from Metal2 up, so the Metal1 ratio of 769 stands unprotected.
import os
import pathlib

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(pathlib.Path(__file__).stem)


def put(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = 1, 5, 6, 8, 19, 10
put(ACTIV, 0.0, 0.0, 1.0, 1.0)
put(GATPOLY, 0.435, -0.2, 0.565, 1.6)
put(GATPOLY, 0.3, 1.4, 0.7, 1.8)
put(CONT, 0.42, 1.52, 0.58, 1.68)
put(METAL1, 0.2, 1.3, 100.2, 2.3)
# The diode, its Metal1 island and the Metal2 bridge onto the plate
put(ACTIV, 0.0, 4.0, 1.0, 5.0)
put(CONT, 0.42, 4.42, 0.58, 4.58)
put(METAL1, 0.2, 4.2, 0.8, 4.8)
put(VIA1, 0.405, 4.405, 0.595, 4.595)
put(METAL2, 0.2, 1.6, 0.8, 4.8)
put(VIA1, 0.405, 1.705, 0.595, 1.895)
layout.write(os.environ["CASE_OUTPUT"])
print("antenna_diode_metal2: 1 gate, 100 um2 of Metal1, a diode joined on Metal2")
