# klayout -zz -r flow/lib/picture.py -rd shapes=FILE -rd png=FILE
# Draws the die, macros, cells and pins listed in the shapes file, one "kind x1 y1 x2 y2" a line in microns.
import pya

styles = {
    "die": (0xffffff, 0x000000, 1),
    "macro": (0x4a6fa5, 0x1f3a60, 1),
    "cell": (0x9fbf8f, 0x9fbf8f, 1),
    "sequential": (0xd9a441, 0xd9a441, 1),
    "slvt": (0xc0392b, 0xc0392b, 1),
    "tap": (0xb0b0b0, 0xb0b0b0, 1),
    "pin": (0x000000, 0x000000, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(shapes) as stream:
    for line in stream:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*map(float, box)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for kind, (fill, frame, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % list(styles).index(kind)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox()
width = 800
view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 0, 0, box, False)
