#!/usr/bin/env python3
"""Writes the antenna check's test layouts (sky130 GDS layers).

bad.gds holds five gates, each in a cell of its own, the first four
behind 100 um of met2 (side-area ratio about 940 against 400 on met2):
  bare   no diffusion on the net: a violation on met2;
  diode  a diode joined by met1 beside the gate: no violation;
  high   the same diode joined only through met3: a violation on met2,
         none on met3;
  supply the gate tied to a net with tap diffusion (a supply): not judged.
  pads   a gate whose 40 um of met2 lies in the top cell, with ten via
         cells (VIA_M1M2_PR) whose met2 pads lie on the wire: merged into
         one outline the ratio is about 382, with each group (the gate's
         cell, the top's wire, the via pads) merged apart about 427, a
         violation on met2.
The bare and diode cells are placed twice, so that one net in two
instances counts twice. good.gds holds the diode and supply cells alone.
"""
import sys

import klayout.db as db

LAYERS = {"diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20)}


def box(cell, layout, name, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Contact from li1 up to `top` at (x, y)."""
    box(cell, layout, "li1", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    box(cell, layout, "mcon", x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, layout, "met1", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    if top in ("met2", "met3"):
        box(cell, layout, "via", x - 0.075, y - 0.075, x + 0.075, y + 0.075)
        box(cell, layout, "met2", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    if top == "met3":
        box(cell, layout, "via2", x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(cell, layout, "met3", x - 0.4, y - 0.4, x + 0.4, y + 0.4)


def gate_cell(layout, name, diode, wire=True):
    cell = layout.create_cell(name)
    # gate: poly 0.15 x 0.5 over diffusion, contacted on the poly beyond it
    box(cell, layout, "diff", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "poly", 0.425, -0.2, 0.575, 1.2)
    box(cell, layout, "licon", 0.415, 0.9, 0.585, 1.07)
    stack(cell, layout, 0.5, 1.0, "met2")
    # 100 um of met2 from the gate's contact
    if wire:
        box(cell, layout, "met2", 0.36, 1.0, 0.64, 101.0)
    if diode == "tap":
        box(cell, layout, "tap", 2.0, 0.0, 2.5, 0.5)
        box(cell, layout, "licon", 2.165, 0.165, 2.335, 0.335)
        stack(cell, layout, 2.25, 0.25, "met1")
        box(cell, layout, "met1", 0.5, 0.0, 2.25, 0.5)
        box(cell, layout, "met1", 0.2, 0.0, 0.8, 1.3)
    if diode in ("met1", "met3"):
        box(cell, layout, "diff", 2.0, 0.0, 2.5, 0.5)
        box(cell, layout, "licon", 2.165, 0.165, 2.335, 0.335)
        if diode == "met1":
            stack(cell, layout, 2.25, 0.25, "met1")
            box(cell, layout, "met1", 0.5, 0.0, 2.25, 0.5)
            box(cell, layout, "met1", 0.2, 0.0, 0.8, 1.3)
        else:
            # the diode reaches the net only at the wire's far end, on met3
            stack(cell, layout, 2.25, 0.25, "met1")
            box(cell, layout, "met1", 2.0, 0.0, 2.5, 101.0)
            stack(cell, layout, 2.25, 100.7, "met3")
            stack(cell, layout, 0.5, 100.7, "met3")
            box(cell, layout, "met3", 0.1, 100.3, 2.65, 101.1)
    return cell


def main(folder):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    placed = [("bare", None, [(0, 0), (20, 0)]), ("diode", "met1", [(40, 0), (60, 0)]),
              ("high", "met3", [(80, 0)]), ("supply", "tap", [(100, 0)])]
    for name, diode, places in placed:
        cell = gate_cell(layout, f"case_{name}", diode)
        for x, y in places:
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))
    # the pads case: the wire in the top cell, via cells on it
    x = 120.0
    cell = gate_cell(layout, "case_pads", None, wire=False)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 0))))
    box(top, layout, "met2", x + 0.43, 1.0, x + 0.57, 41.0)
    via = layout.create_cell("VIA_M1M2_PR")
    box(via, layout, "met1", -0.15, -0.15, 0.15, 0.15)
    box(via, layout, "via", -0.075, -0.075, 0.075, 0.075)
    box(via, layout, "met2", -0.07, -0.15, 0.07, 0.15)
    for number in range(10):
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(x + 0.5, 5.0 + 3.0 * number))))
    layout.write(f"{folder}/bad.gds")

    good = db.Layout()
    good.dbu = 0.001
    good_top = good.create_cell("antenna_cases")
    for number, (name, diode) in enumerate((("diode", "met1"), ("supply", "tap"))):
        cell = gate_cell(good, f"case_{name}", diode)
        good_top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(20 * number, 0))))
    good.write(f"{folder}/good.gds")


if __name__ == "__main__":
    main(sys.argv[1])
