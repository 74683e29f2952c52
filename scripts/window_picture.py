import re
import sys

import pya

gds = globals().get("gds")
window = globals().get("window")
out = globals().get("out")
if not gds or not window or not out:
    print("window_picture: FAIL needs -rd gds=FILE -rd window=LEFT,BOTTOM,RIGHT,TOP (um) -rd out=PNG")
    sys.exit(1)
left, bottom, right, top_edge = (float(value) for value in window.split(","))
width = 800
height = round(width * (top_edge - bottom) / (right - left))

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# outlines drawn on spare layers
sram_outline = layout.layer(1000, 0)
logic_outline = layout.layer(1001, 0)
filler_outline = layout.layer(1002, 0)
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    if cell.name.startswith("RM_IHPSG13"):
        top.shapes(sram_outline).insert(box)
    elif re.fullmatch(r"sg13g2_(fill|decap)_\d+", cell.name):
        top.shapes(filler_outline).insert(box)
    else:
        top.shapes(logic_outline).insert(box)

view.clear_layers()
styles = [
    ("filler cells", 1002, 0, 0x404040, 1, 1, False),
    ("Activ", 1, 0, 0x00b000, 1, 0, False),
    ("Metal1", 8, 0, 0x4060ff, 1, 5, True),
    ("logic cells", 1001, 0, 0xffd000, 1, 1, False),
    ("SRAM", 1000, 0, 0xff2020, 3, 1, False),
]
for name, number, datatype, color, line_width, stipple, transparent in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.width = line_width
    properties.dither_pattern = stipple
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
view.save_image(out, width, height)
print(f"window_picture: {out} ({width} x {height} px)")
