# ============================================================================
# layout_picture.py : PNG of a placed DEF, cells and macros only
# ============================================================================
# klayout -zz -rd def=FILE -rd png=FILE -rd platform=DIR -r flow/layout_picture.py

import pya

lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/" + name for name in lef_names]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Only the outlines and the lower layers are drawn, since the grid and the
# upper routing layers hide the cells and macros.
layout = view.cellview(0).layout()
colors = {"OUTLINE": 0x000000, "M1": 0x3060c0, "M2": 0x30a060, "M3": 0xc08030, "M4": 0xa03030}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in colors and info.datatype == 0:
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colors[info.name]
        properties.frame_color = colors[info.name]
        properties.dither_pattern = 1 if info.name == "OUTLINE" else 5
        view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 900, 1260)
