#!/usr/bin/env python3
# ============================================================================
# sram_cases.py   Inputs of the flattened DRC check, from the kit's SRAMs
# ============================================================================
#
# Usage: sram_cases.py SINGLE.gds PAIR.gds APART.gds
#
# SINGLE holds the kit's table SRAM in MX, as the top places it. Its own
# layout has markers of the kit's deck (Metal1 pins off the grid), which
# the check must list and not count.
#
# PAIR holds two of the kit's sample buffer SRAMs as the top's sample
# buffers stand: one in N, the other in FS above it, their outlines
# abutting. Their NWell and Metal2 come too near each other at the shared
# edge, and the check must count those markers, also those that the deck
# reports in the SRAMs' own cells. APART holds the same pair 2.10 um apart,
# as the top places them from release 1.3, which the check must pass. The kit's layouts are
# read from the kit at run time.

import os
import sys

import klayout.db as db

TABLE  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BUFFER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
BUFFER_HEIGHT = 136.97     # the sample buffer's LEF size in y, um
TABLE_HEIGHT  = 118.78     # the table's LEF size in y, um
BUFFER_GAP    = 2.10       # between the sample buffers of a pair, um


def write(path, name, macro, placements):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    layout = db.Layout()
    layout.read(f"{root}/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{macro}.gds")
    master = layout.cell(macro)
    if master is None:
        sys.exit(f"sram_cases: no cell {macro} in the kit's GDS")
    top = layout.create_cell(name)
    for transformation in placements:
        top.insert(db.DCellInstArray(master.cell_index(), transformation))
    layout.write(path)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sram_cases.py SINGLE.gds PAIR.gds APART.gds")
    # MX: mirrored about the x axis, its outline from 0 to TABLE_HEIGHT
    write(sys.argv[1], "sram_single", TABLE, [db.DTrans(db.DTrans.M0, 0.0, TABLE_HEIGHT)])
    # FS: mirrored about the x axis, its outline from BUFFER_HEIGHT to twice that
    write(sys.argv[2], "sram_pair", BUFFER, [db.DTrans(db.DTrans.R0, 0.0, 0.0),
                                             db.DTrans(db.DTrans.M0, 0.0, 2 * BUFFER_HEIGHT)])
    write(sys.argv[3], "sram_apart", BUFFER, [db.DTrans(db.DTrans.R0, 0.0, 0.0),
                                              db.DTrans(db.DTrans.M0, 0.0, 2 * BUFFER_HEIGHT + BUFFER_GAP)])


if __name__ == "__main__":
    main()
