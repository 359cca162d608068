# ============================================================================
# layout_picture.py   Layout picture of a level from its DEF
# ============================================================================

import os

import pya

P = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
S = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
opt = pya.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = [P + "sg13g2_tech.lef", P + "sg13g2_stdcell.lef",
                 S + "RM_IHPSG13_2P_256x16_c2_bm_bist.lef", S + "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
                 os.environ["TILE_LEF"]]
cfg.macro_resolution_mode = 1
cfg.produce_cell_outlines = True
cfg.cell_outline_layer = "OUTLINE (200/0)"
cfg.produce_special_routing = False
cfg.produce_routing = False
cfg.produce_placement_blockages = True
cfg.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
cfg.instance_property_name = 1
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], opt, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.find_layer(200, 0)
die = layout.layer(202, 0)
top.shapes(die).insert(top.bbox())
top.shapes(outline).clear()

# Spare cells as red squares, large enough to see at the picture's scale
spares = layout.layer(203, 0)
mark = int(float(os.environ.get("MARK", "6")) / layout.dbu / 2)
for inst in top.each_inst():
    name = str(inst.property(1) or "")
    if name.startswith("spare_"):
        centre = inst.bbox().center()
        top.shapes(spares).insert(pya.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
view.add_missing_layers()
view.max_hier()
keep = {"OUTLINE", "PLACEMENT_BLK"}
it = view.begin_layers()
while not it.at_end():
    lp = it.current()
    info = lp.source
    lp.visible = any(k in info for k in keep) or "200/0" in info or "201/0" in info or "203/0" in info
    if "203/0" in info:
        lp.visible = True; lp.fill_color = 0xe02020; lp.frame_color = 0xa00000; lp.dither_pattern = 0
    elif "202/0" in info:
        lp.visible = True; lp.fill_color = 0xffffff; lp.frame_color = 0x000000; lp.dither_pattern = 1; lp.width = 2
    elif "201/0" in info:
        lp.fill_color = 0xffa0a0; lp.frame_color = 0xff0000; lp.dither_pattern = 3
    elif "200/0" in info:
        lp.fill_color = 0x9fb4e8; lp.frame_color = 0x1a2a70; lp.dither_pattern = 0
    view.set_layer_properties(it, lp)
    it.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("W", "1600")), int(os.environ.get("H", "800")))
