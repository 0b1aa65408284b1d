"""Writes three small layouts for the strict antenna check (signoff/checks/antenna_gds.py).

Each holds one transistor gate whose poly is contacted to a Metal1 wire of
100 x 1 um, 500 times the gate's 0.2 um2 and so above the kit's cumulative
limit of 200, and an n-diffusion diode of 1 um2:

- unprotected.gds: the diode is not connected. The check must fail.
- late_diode.gds: the diode joins the wire only through Metal2. The kit's own
  deck passes it, since the net has a diode; the strict copy counts the
  Metal1 that the gate sees before Metal2 exists, and must fail.
- protected.gds: the diode joins the wire on Metal1. The check must pass.

Layers are the kit's GDS numbers for Activ, GatPoly, Cont, Metal1, Via1 and
Metal2. Usage: antenna_layouts.py OUTPUT_FOLDER (run with a Python that has the
klayout module).
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def write_case(folder, name, diode_join):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # Transistor: Activ 2 x 1 um crossed by a poly strip 0.2 um wide (gate 0.2 um2)
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.5, 1.1, 3.0)
    box(top, layout, CONT, 0.92, 2.6, 1.08, 2.76)
    # Antenna wire on Metal1: 100 x 1 um from the poly contact
    box(top, layout, METAL1, 0.8, 2.2, 100.8, 3.2)
    # Diode: n-diffusion of 1 um2 with a contact and a Metal1 landing
    box(top, layout, ACTIV, 50.0, 6.0, 51.0, 7.0)
    box(top, layout, CONT, 50.42, 6.42, 50.58, 6.58)
    box(top, layout, METAL1, 50.3, 6.3, 50.7, 6.7)
    if diode_join == "metal1":
        box(top, layout, METAL1, 50.3, 3.0, 50.7, 6.7)
    elif diode_join == "metal2":
        box(top, layout, VIA1, 50.405, 6.405, 50.595, 6.595)
        box(top, layout, VIA1, 50.405, 2.605, 50.595, 2.795)
        box(top, layout, METAL2, 50.3, 2.5, 50.7, 6.7)
    layout.write(os.path.join(folder, name + ".gds"))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_case(folder, "unprotected", None)
    write_case(folder, "late_diode", "metal2")
    write_case(folder, "protected", "metal1")


if __name__ == "__main__":
    main()
