# klayout -zz -r flow/lib/layout_picture.py -rd gds=FILE -rd top=CELL -rd png=FILE [-rd width=PIXELS]
# Draws the routed wires of a finished level from its GDS: the top cell's own
# shapes on M2 to M7 (signal wires and the power grid), each metal in a
# colour of its own, and the outline of every macro and hardened block
# placed in it. Standard cells and the blocks' insides are not drawn, so the
# picture shows where the level's own wires run.
import pya

metals = [
    # name, GDS layer, colour, dither pattern (0 solid)
    ("M2", 20, 0x2e86c1, 0),
    ("M3", 30, 0x28b463, 0),
    ("M4", 40, 0xd4ac0d, 0),
    ("M5", 50, 0xe67e22, 0),
    ("M6", 60, 0xc0392b, 0),
    ("M7", 70, 0x7d3c98, 0),
]
width = int(globals().get("width", "1000"))

source = pya.Layout()
source.read(gds)
top_cell = source.cell(top)
if top_cell is None:
    raise SystemExit("layout_picture: no cell %s in %s" % (top, gds))

layout = pya.Layout()
layout.dbu = source.dbu
picture = layout.create_cell("picture")
targets = {}
for name, number, _, _ in metals:
    index = source.find_layer(number, 0)
    target = layout.layer(number, 0)
    targets[name] = target
    if index is not None:
        picture.shapes(target).insert(top_cell.shapes(index))
die = layout.layer(1, 0)
picture.shapes(die).insert(top_cell.dbbox())
outline = layout.layer(2, 0)
blocks = 0
for instance in top_cell.each_inst():
    child = source.cell(instance.cell_index)
    # a standard cell is under 2 um tall; macros and blocks are far larger
    if child.dbbox().height() > 5.0:
        picture.shapes(outline).insert(instance.dbbox())
        blocks += 1
if not blocks:
    raise SystemExit("layout_picture: no macro in %s" % top)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
# die and blocks first, in solid white and grey, so that the wires over the
# blocks lie on top of them
styles = [("die", 1, 0xffffff, 0x000000, 0), ("blocks", 2, 0xdcdcdc, 0x505050, 0)]
styles += [(name, number, colour, colour, dither) for name, number, colour, dither in metals]
for name, number, fill, frame, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = picture.dbbox()
view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 0, 0, box, False)
print("layout_picture: %s, %d blocks outlined, %s" % (top, blocks, png))
