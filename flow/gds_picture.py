# Draws a merged GDS with every level of its hierarchy, so that the blocks'
# contents show. Run as: klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd image=PNG -rd width=PIXELS
import pya

gds = globals()["gds"]
image = globals()["image"]
width = int(globals().get("width", "960"))

# METALS
# GDS layer, datatype 0, and colour, each drawn over the one before. M1 and
# M2 (the cells and their rails) and the straps of M6, M8 and M9 are left
# out, since at this scale they cover the signal wiring.
metals = [
    ("M3", 30, 0x30a060),
    ("M4", 40, 0xd0a030),
    ("M5", 50, 0xc04040),
    ("M7", 70, 0x60d0e0),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for name, layer, colour in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image_with_options(image, width, height, 0, 0, 0, box, False)
print(f"picture of {gds}: {width} x {height} pixels in {image}")
