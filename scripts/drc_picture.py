#!/usr/bin/env python3
# ============================================================================
# drc_picture.py   Picture of a GDS window with NWell, Metal2 and DRC markers
# ============================================================================
#
# Usage: drc_picture.py GDS REPORT PNG LEFT BOTTOM RIGHT TOP
#
# Draws NWell, Metal2 and the outlines of the kit's SRAMs in the window
# (um, top cell coordinates), and each marker of REPORT that the deck gave
# in the top cell as a red box. Written for the record of the flattened DRC
# (runs/2026-12-25-drc-flat.rst), which commits the picture.

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

NWELL  = (31, 0)
METAL2 = (10, 0)
MARKER = (250, 0)
FRAME  = (251, 0)


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: drc_picture.py GDS REPORT PNG LEFT BOTTOM RIGHT TOP")
    gds, report, png = sys.argv[1:4]
    window = db.DBox(*[float(value) for value in sys.argv[4:8]])

    view = lay.LayoutView()
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Markers of the top cell, grown to be seen at the picture's scale
    markers = layout.layer(*MARKER)
    grow = 0.08
    for _, element in ElementTree.iterparse(report):
        if element.tag != "item":
            continue
        cell = (element.findtext("cell") or "").partition(":")[0]
        text = next((value.text or "" for value in element.iter("value")), "")
        element.clear()
        if cell != top.name:
            continue
        numbers = [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]+)?", text.partition(":")[2])]
        box = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        if box.overlaps(window):
            top.shapes(markers).insert(box.enlarged(grow, grow))

    # SRAM outlines
    frames = layout.layer(*FRAME)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            top.shapes(frames).insert(instance.dbbox())

    view.add_missing_layers()
    view.max_hier()
    style = {
        NWELL:  (0x80c080, 0x207020, 2),
        METAL2: (0x8080ff, 0x2020a0, 5),
        MARKER: (0xff2020, 0xc00000, 0),
        FRAME:  (0xffffff, 0x000000, 1),
    }
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in style
        if key in style:
            fill, frame, pattern = style[key]
            properties.fill_color, properties.frame_color, properties.dither_pattern = fill, frame, pattern
            properties.width = 2 if key in (MARKER, FRAME) else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(window)
    view.save_image(png, 1200, 800)


if __name__ == "__main__":
    main()
