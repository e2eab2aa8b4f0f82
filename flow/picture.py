# Picture of the final GDS: klayout -zz -r flow/picture.py -rd gds=GDS -rd out=PNG
import os

import pya

width = 400
height = 800

# Cell outlines in grey and the signal wires of M3 and M4, which carry no supply straps;
# the grid on the other layers would hide the floorplan
shown = [
    ("cells", 100, 0xd0d0d0),
    ("M3", 30, 0x3070c0),
    ("M4", 40, 0xc05030),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-flag", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
for name, layer, colour in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, width, height)
print(f"picture: {out}, {os.path.getsize(out)} bytes")
