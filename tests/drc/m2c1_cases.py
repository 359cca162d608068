#!/usr/bin/env python3
# ============================================================================
# m2c1_cases.py   Layouts around the M2.c1 markers of the sample buffer SRAM
# ============================================================================
"""Write a flattened 20 x 20 um clip of the merged top around each marker
pair and the kit's sample buffer SRAM alone with the top's transforms.

Usage: m2c1_cases.py TOP_GDS OUT_DIR
"""
import os
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")

# Marker pairs of release 1.3 in top coordinates (um), inside the SRAMs at
# x = 1889.28 um, placed R0 at y = 913.92 um and MX at y = 1189.96 um
MARKERS = {"clip_r0": (2109.1, 974.05), "clip_m90": (2089.4, 974.05), "clip_r180": (2089.4, 1129.8)}
PLACEMENTS = [(1889280, 913920), (1889280, 1189960)]

top_gds, output = sys.argv[1:3]
merged = db.Layout()
merged.read(top_gds)
top = merged.cell("bf_top")
if top is None:
    sys.exit(f"m2c1_cases: no cell bf_top in {top_gds}")

for name, (x, y) in MARKERS.items():
    box = db.DBox(x - 10, y - 10, x + 10, y + 10).to_itype(merged.dbu)
    index = merged.clip(top.cell_index(), box)
    clip = db.Layout()
    clip.dbu = merged.dbu
    clip_top = clip.create_cell(name)
    clip_top.copy_tree(merged.cell(index))
    clip_top.flatten(-1, True)
    clip.write(os.path.join(output, name + ".gds"))

transforms = []
for inst in top.each_inst():
    if inst.cell.name == SRAM and (inst.trans.disp.x, inst.trans.disp.y) in PLACEMENTS:
        transforms.append(inst.trans)
if len(transforms) != 2:
    sys.exit(f"m2c1_cases: found {len(transforms)} of the 2 SRAM placements")

kit = db.Layout()
kit.read(os.path.join(KIT, SRAM + ".gds"))
if kit.dbu != merged.dbu:
    sys.exit(f"m2c1_cases: kit dbu {kit.dbu}, top dbu {merged.dbu}")
placed = db.Layout()
placed.dbu = kit.dbu
placed_top = placed.create_cell("kit_placed")
master = placed.create_cell(SRAM)
master.copy_tree(kit.cell(SRAM))
for trans in transforms:
    placed_top.insert(db.CellInstArray(master.cell_index(), trans))
placed.write(os.path.join(output, "kit_placed.gds"))
print("m2c1_cases: transforms", ", ".join(str(trans) for trans in transforms))
