# klayout -zz -r flow/lib/stream.py -rd tech=LYT -rd def_file=DEF -rd design=TOP -rd lefs="..." -rd gds="..." -rd empty="..." -rd out=GDS
#   [-rd macro_gds="..."]
import sys
import pya

try:
    macro_gds
except NameError:
    macro_gds = ""

# The technology's LEF paths count from the DEF's folder, and a DEF read from
# another folder loses its vias with a warning only, so the LEFs are named here
# with full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from the kit's layouts in place of their abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds.split():
    layout.read(file)
# A hardened block's own GDS replaces its abstract. It holds the kit's cells
# again, which it overwrites with the same layouts, and its own black boxes.
for file in macro_gds.split():
    macro_options = pya.LoadLayoutOptions()
    macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(file, macro_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
black_boxes = empty.split()
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print("ERROR: %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: %s is an orphan cell" % cell.name)
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print("%s: %d cells, %d via cells" % (design, final.cells(), vias))
if errors:
    sys.exit(1)
final.write(out)
