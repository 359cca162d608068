#!/usr/bin/env python3
# ============================================================================
# antenna_bad.py   Gates on long unprotected wires for the antenna check
# ============================================================================

import sys

import klayout.db as db

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
METAL3  = (30, 0)
VIA1    = (19, 0)
VIA2    = (29, 0)

WIRE_WIDTH = 0.5


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def via_stack(cell, layout, x, y, top_metal):
    box(cell, layout, METAL1, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    if top_metal >= 2:
        box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL2, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    if top_metal >= 3:
        box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL3, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


# ----------------------------------------------------------------------------
# Transistor with its gate contact
# ----------------------------------------------------------------------------

# The gate is 1.0 um wide and 0.5 um long (0.5 um2). Its poly runs north
# to a contact 1 um above the channel, where the wire lands.
def transistor(cell, layout, x, y):
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, GATPOLY, x - 0.25, y - 0.7, x + 0.25, y + 1.8)
    box(cell, layout, CONT, x - 0.08, y + 1.42, x + 0.08, y + 1.58)
    return x, y + 1.5


# A diffusion of 1 um2 with its contact, which the deck takes as a diode
def diode(cell, layout, x, y):
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)


def wire(cell, layout, layer, x, y, length):
    box(cell, layout, layer, x - WIRE_WIDTH / 2, y, x + WIRE_WIDTH / 2, y + length)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_bad.py OUTPUT.gds")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    # Metal3 wire of 300 um, no diode
    x, y = transistor(top, layout, 0, 0)
    via_stack(top, layout, x, y, 3)
    wire(top, layout, METAL3, x, y, 300)

    # Metal2 wire of 300 um, diode joined only on Metal3. The kit's deck
    # counts the diode on every layer and passes this gate.
    x, y = transistor(top, layout, 10, 0)
    via_stack(top, layout, x, y, 3)
    wire(top, layout, METAL2, x, y, 300)
    diode(top, layout, 15, y)
    via_stack(top, layout, 15, y, 3)
    box(top, layout, METAL3, x - 0.3, y - 0.3, 15.3, y + 0.3)

    # Metal1 wire of 210 um, within the allowance
    x, y = transistor(top, layout, 30, 0)
    via_stack(top, layout, x, y, 1)
    wire(top, layout, METAL1, x, y, 210)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
