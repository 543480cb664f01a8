# klayout -zz -r flow/lib/congestion_picture.py -rd shapes=FILE -rd png=FILE
# Draws the die, the macros and the global-route demand of each gcell, one
# "kind x1 y1 x2 y2" a line in microns, kinds die, macro and load0 to load5
# (under 50%, 50 to 70%, 70 to 85%, 85 to 100%, 100 to 115%, over 115% of the
# gcell's tracks on its fullest layer).
import pya

styles = {
    "die": (0xffffff, 0x000000),
    "load0": (0xf2f2f2, 0xf2f2f2),
    "load1": (0xc6dbef, 0xc6dbef),
    "load2": (0x6baed6, 0x6baed6),
    "load3": (0xfdae6b, 0xfdae6b),
    "load4": (0xe6550d, 0xe6550d),
    "load5": (0x7f0000, 0x7f0000),
    "macro": (0x4a6fa5, 0x1f3a60),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(shapes) as stream:
    for line in stream:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*map(float, box)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for kind, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % list(styles).index(kind)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if kind != "macro" else 1
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox()
width = 1000
view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 0, 0, box, False)
