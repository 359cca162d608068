#!/usr/bin/env python3
# ============================================================================
# drc_flat_macros.py   Each of the kit's SRAMs in a GDS, alone in a GDS of its own
# ============================================================================
#
# Usage: drc_flat_macros.py GDS OUTDIR
#
# A cell of GDS is one of the kit's macros when the kit's SRAM library has a
# GDS file of its name. Each one found is written alone, in R0, to
# OUTDIR/NAME.gds, and its name printed.

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_flat_macros.py GDS OUTDIR")
    gds, output = sys.argv[1:]
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
    if not os.path.isdir(library):
        sys.exit(f"drc_flat_macros: {library} not found")
    layout = db.Layout()
    layout.read(gds)
    names = sorted(cell.name for cell in layout.each_cell()
                   if os.path.isfile(os.path.join(library, cell.name + ".gds")))
    os.makedirs(output, exist_ok=True)
    for name in names:
        alone = db.Layout()
        alone.read(os.path.join(library, name + ".gds"))
        master = alone.cell(name)
        if master is None:
            sys.exit(f"drc_flat_macros: no cell {name} in the kit's {name}.gds")
        top = alone.create_cell(name + "_alone")
        top.insert(db.DCellInstArray(master.cell_index(), db.DTrans()))
        alone.write(os.path.join(output, name + ".gds"))
        print(name)


if __name__ == "__main__":
    main()
