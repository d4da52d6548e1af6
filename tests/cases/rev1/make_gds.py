#!/usr/bin/env python3
# ==============================================================================
# make_gds.py
# Small GDS cases for the layer comparison
# ==============================================================================

# python3 tests/cases/rev1/make_gds.py FOLDER writes base.gds and three
# revisions of it: metal.gds (one M3 wire and one M2-M3 via more), base_layer.gds
# (one LISD shape more at the top) and moved.gds (one cell two tracks east).

import os
import sys

import klayout.db as db

TOP = "spree_oc_w32"


def cell_layout(layout):
    """An inverter-sized cell with shapes on the base layers and M1 pins."""
    cell = layout.create_cell("INVx2_ASAP7_75t_L")
    for layer, box in (((1, 0), (0, 540, 648, 1080)), ((2, 0), (0, 100, 648, 120)), ((7, 0), (200, 0, 240, 1080)),
                       ((11, 0), (50, 100, 600, 440)), ((17, 0), (300, 100, 336, 440)), ((18, 0), (300, 300, 336, 336)),
                       ((19, 0), (280, 280, 356, 800)), ((100, 0), (0, 0, 648, 1080)), ((98, 0), (0, 0, 648, 1080))):
        cell.shapes(layout.layer(*layer)).insert(db.Box(*box))
    return cell


def via_layout(layout):
    cell = layout.create_cell("VIA_VIA23")
    for layer, box in (((20, 0), (-50, -9, 50, 9)), ((25, 0), (-9, -9, 9, 9)), ((30, 0), (-9, -50, 9, 50))):
        cell.shapes(layout.layer(*layer)).insert(db.Box(*[4 * value for value in box]))
    return cell


def base():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(TOP)
    inverter = cell_layout(layout)
    via = via_layout(layout)
    for x, y, turn in ((4320, 4320, db.Trans.R0), (8640, 4320, db.Trans.M0), (4320, 8640, db.Trans.R0)):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(turn, x, y)))
    m2, m3 = layout.layer(20, 0), layout.layer(30, 0)
    top.shapes(m2).insert(db.Path([db.Point(4000, 6000), db.Point(9000, 6000)], 72))
    top.shapes(m3).insert(db.Path([db.Point(9000, 5000), db.Point(9000, 9000)], 72))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(9000, 6000)))
    top.shapes(layout.layer(50, 251)).insert(db.Box(6000, 11800, 6096, 12000))
    top.shapes(layout.layer(50, 2)).insert(db.Text("clk_core", db.Trans(6048, 11900)))
    top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 12000, 12000))
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_gds.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    base().write(os.path.join(folder, "base.gds"))

    metal = base()
    top = metal.cell(TOP)
    top.shapes(metal.layer(30, 0)).insert(db.Path([db.Point(5000, 3000), db.Point(5000, 6000)], 72))
    top.insert(db.CellInstArray(metal.cell("VIA_VIA23").cell_index(), db.Trans(5000, 6000)))
    metal.write(os.path.join(folder, "metal.gds"))

    extra = base()
    extra.cell(TOP).shapes(extra.layer(17, 0)).insert(db.Box(2000, 2000, 2036, 2340))
    extra.write(os.path.join(folder, "base_layer.gds"))

    moved = base()
    for instance in moved.cell(TOP).each_inst():
        if instance.cell.name.startswith("INV") and instance.trans.disp == db.Vector(8640, 4320):
            instance.transform(db.Trans(216, 0))
            break
    moved.write(os.path.join(folder, "moved.gds"))


if __name__ == "__main__":
    main()
