# ============================================================================
# layout_picture.py : PNG of a placed DEF, cells colored by unit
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

# The reader options are copies, so the changed set is assigned back. The
# kit's LEF macros name a FOREIGN cell, so the LEF geometry is asked for
# (macro resolution mode 1), or every cell is an empty placeholder.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/" + name for name in lef_names]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = 1
options.lefdef_config = lefdef

placed = pya.Layout()
placed.read(globals()["def"], options)
placed_top = placed.top_cell()

# ----------------------------------------------------------------------------
# Units and colors
# ----------------------------------------------------------------------------

# Units by instance name prefix, in legend order. Neighboring port slices
# alternate between dark and light shades.
units = [
    ("u_port0", 0x2f5f98),
    ("u_port1", 0x8fb8e0),
    ("u_port2", 0x2e7d32),
    ("u_port3", 0x9ccc65),
    ("u_port4", 0x6a3d9a),
    ("u_port5", 0xc5a3e0),
    ("u_cfg",   0xe377c2),
    ("u_queue", 0xff7f0e),
    ("u_issue", 0xd62728),
    ("u_bank",  0xf2c200),
    ("u_wdata", 0x8c564b),
    ("u_rdata", 0x17becf),
    ("other",   0xbdbdbd),
]
other = len(units) - 1


def unit_of(name):
    prefix = name.split(".")[0]
    for index, (unit, color) in enumerate(units[:other]):
        if prefix == unit:
            return index
    return other


# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("ksch_placed")
um = round(1 / picture.dbu)

# Layer numbers: unit + 1 for cells (datatype 0) and macros (datatype 1)
die_layer = 100
frame_layer = 101
label_back_layer = 102
text_layer = 103


def shapes(layer, datatype=0):
    return top.shapes(picture.layer(layer, datatype))


# The die area is the only shape of the top cell on the outline layer.
die = pya.Box()
for layer in placed.layer_indexes():
    if placed.get_info(layer).name == "OUTLINE":
        for shape in placed_top.shapes(layer).each():
            die += shape.bbox()
shapes(die_layer).insert(die)


# Scalable sans-serif text (font 2), centered vertically on its position
def add_text(text, size, x, y, rotation=pya.Trans.R0, centered=False):
    label = pya.Text(text, pya.Trans(rotation, x, y))
    label.size = round(size * um)
    label.font = 2
    if centered:
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
    else:
        label.valign = pya.Text.VAlignCenter
    shapes(text_layer).insert(label)


# Cells and macros. A cell without LEF geometry would leave a gap, so the
# picture is not drawn then.
macros = []
for instance in placed_top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    box = instance.bbox()
    if box.empty():
        raise RuntimeError("no LEF geometry for %s (%s)" % (instance.cell.name, name))
    unit = unit_of(name)
    if instance.cell.name.startswith("fakeregfile"):
        shapes(unit + 1, 1).insert(box)
        shapes(frame_layer).insert(box)
        macros.append((name, box))
    else:
        shapes(unit + 1, 0).insert(box)

# Macro labels along the long edge, u_wdata.u_wdb_lane0_0.u_macro shown as
# wdb_lane0_0, on a white band so that the hatch does not cross them.
label_size = 2.8
for name, box in macros:
    short = name.split(".")[-2]
    if short.startswith("u_"):
        short = short[2:]
    center = box.center()
    half_length = round(0.45 * label_size * um * len(short)) + um
    half_width = round(0.75 * label_size * um)
    shapes(label_back_layer).insert(pya.Box(center.x - half_width, center.y - half_length,
                                            center.x + half_width, center.y + half_length))
    add_text(short, label_size, center.x, center.y, pya.Trans.R90, True)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

legend_x = die.right + 8 * um
swatch = 6 * um
pitch = 9 * um
y = die.top - pitch
for index, (unit, color) in enumerate(units):
    shapes(index + 1, 0).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    add_text(unit, 4.0, legend_x + swatch + 2 * um, y + swatch // 2)
    y -= pitch

shapes(other + 1, 1).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
shapes(frame_layer).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
add_text("register file", 4.0, legend_x + swatch + 2 * um, y + swatch // 2)
y -= pitch

for line in ["other: pin and repair", "buffers, taps, tie cells.", "Register files are",
             "hatched in their unit's", "color. A label such as", "wdb_lane0_0 stands for",
             "u_wdata.u_wdb_lane0_0.", "u_macro."]:
    add_text(line, 2.8, legend_x, y + swatch // 2)
    y -= 4 * um

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().cell("ksch_placed").cell_index(), cellview)
view.max_hier()
view.clear_layers()


def show(layer, datatype, fill, frame, dither, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (layer, datatype, cellview + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Solid cells, hatched macros, then frames and labels on top
show(die_layer, 0, 0xffffff, 0x000000, 1)
for index, (unit, color) in enumerate(units):
    show(index + 1, 0, color, color, 0)
for index, (unit, color) in enumerate(units):
    show(index + 1, 1, color, color, 5)
show(frame_layer, 0, 0x000000, 0x000000, 1, 2)
show(label_back_layer, 0, 0xffffff, 0xffffff, 0)
show(text_layer, 0, 0x000000, 0x000000, 0)

# Texts have no extent of their own, so the view is set to the die and the
# legend column, 1,260 pixels high.
frame = pya.DBox(die.left * picture.dbu - 2, die.bottom * picture.dbu - 2,
                 legend_x * picture.dbu + 58, die.top * picture.dbu + 2)
view.zoom_box(frame)
height = 1260
view.save_image(png, round(height * frame.width() / frame.height()), height)
