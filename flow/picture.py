# Run as: klayout -zz -r flow/picture.py -rd def_file=IN.def -rd out=OUT.png -rd platform=DIR
import os
import pya

platform = os.path.abspath(platform)
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# LAYOUT
# The DEF is read without its special nets, so the supply mesh stays out of the picture, and
# with each cell's outline.
options = tech.load_layout_options
config = options.lefdef_config
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs.append("fakeram_256x64.lef")
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_labels = False
config.produce_via_geometry = False
layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

# MACRO LABELS
label_layer = layout.layer(237, 0)
macros = []
for inst in top.each_inst():
    if inst.cell.name.startswith("fakeram"):
        name = str(inst.property(config.instance_property_name) or inst.cell.name)
        box = inst.bbox()
        macros.append(box)
        text = pya.Text(name.replace(".u_ram", "").replace("u_", ""), pya.Trans(box.center()))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
macro_layer = layout.layer(238, 0)
for box in macros:
    top.shapes(macro_layer).insert(box)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
view.set_config("text-font", "1")
view.max_hier()


def style(layer, datatype, frame, fill=None, dither=1, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
style(235, 0, 0x000000, dither=1)
style(236, 0, 0xb8b8b8, 0xe4e4e4, dither=0)
for layer, color in ((20, 0x7fa0e0), (30, 0x80c8a0), (40, 0xe8a080), (50, 0xc090d8), (60, 0x90c8d8), (70, 0xe0c870)):
    style(layer, 0, color, dither=0)
style(238, 0, 0x202020, 0xe8e8e8, dither=0, width=3)
style(237, 0, 0x000000)
view.zoom_fit()
view.save_image_with_options(out, int(width), int(height), 0, 2, 0, pya.DBox(), False)
