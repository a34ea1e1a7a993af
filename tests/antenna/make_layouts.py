"""Writes two small layouts for the GDS antenna check (flow/reports/antenna/antenna_check.sh), from the kit's
cells read at run time: an inverter whose input pin joins a 400 um2 Metal2 plate with no diode (bad.gds,
a ratio far over the limit on Metal2), the same with an sg13g2_antennanp joined to the plate on Metal2
(good.gds), and the same with the diode joined to the plate only through Metal3 (late.gds), which the kit's
deck as installed passes and the stricter copy fails on Metal2.

usage: make_layouts.py OUT_DIR
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def layout(diode):
    ly = db.Layout()
    ly.read(cells)
    top = ly.create_cell("antenna_case")
    um = lambda x: int(round(x / ly.dbu))
    box = lambda x1, y1, x2, y2: db.Box(um(x1), um(y1), um(x2), um(y2))
    m2 = ly.layer(*METAL2)
    v1 = ly.layer(*VIA1)
    top.insert(db.CellInstArray(ly.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
    # via on the inverter's input pin (Metal1 0.31..0.625 by 1.52..1.85), a strap and the plate on Metal2
    top.shapes(v1).insert(box(0.3725, 1.59, 0.5625, 1.78))
    top.shapes(m2).insert(box(0.32, 1.535, 6.0, 1.835))
    top.shapes(m2).insert(box(5.0, 0.0, 25.0, 20.0))
    if diode:
        top.insert(db.CellInstArray(ly.cell("sg13g2_antennanp").cell_index(), db.Trans(0, um(10.0))))
        # via on the diode's pin (Metal1 0.405..1.05 by 0.57..1.16, raised by 10 um)
        top.shapes(v1).insert(box(0.63, 10.77, 0.82, 10.96))
        if diode == "metal2":
            top.shapes(m2).insert(box(0.58, 10.715, 6.0, 11.015))
        else:
            # a Metal2 island on the diode's via, and a Metal3 bridge from it to the plate
            m3 = ly.layer(*METAL3)
            v2 = ly.layer(*VIA2)
            top.shapes(m2).insert(box(0.58, 10.715, 1.5, 11.015))
            top.shapes(v2).insert(box(1.0, 10.77, 1.19, 10.96))
            top.shapes(v2).insert(box(10.0, 10.77, 10.19, 10.96))
            top.shapes(m3).insert(box(0.9, 10.665, 10.3, 11.065))
    # keep only the cells in use
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(ly.each_cell()):
        if cell.cell_index() not in keep:
            ly.delete_cell(cell.cell_index())
    return ly


os.makedirs(out, exist_ok=True)
layout(None).write(os.path.join(out, "bad.gds"))
layout("metal2").write(os.path.join(out, "good.gds"))
layout("metal3").write(os.path.join(out, "late.gds"))
print(f"wrote bad.gds, good.gds and late.gds in {out}")
