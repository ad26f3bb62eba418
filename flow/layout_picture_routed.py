# ============================================================================
# layout_picture_routed.py : PNG of a routed DEF, signal routing and macros
# ============================================================================
# klayout -zz -rd def=FILE -rd png=FILE -rd platform=DIR -r flow/layout_picture_routed.py

import pya

lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]

# The reader options are copies, so the changed set is assigned back.
# Signal routing goes on datatype 0 and the grid's special wires on
# datatype 1, so that the grid can be left out of the picture.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/" + name for name in lef_names]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.routing_datatype = 0
lefdef.special_routing_datatype = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Cell and macro outlines, and the signal routing of M2 to M7. The grid and
# the cells' own M1 shapes are left out, since they hide the rest.
layout = view.cellview(0).layout()
colors = {
    "OUTLINE": 0x000000,
    "M2": 0x9fb7d9,
    "M3": 0x7fbf7f,
    "M4": 0xe0b060,
    "M5": 0xd06060,
    "M6": 0x9060c0,
    "M7": 0x40a0a0,
}
view.clear_layers()
for name in colors:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name or info.datatype != 0:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
        view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 900, 1260)
