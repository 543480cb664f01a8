# klayout -zz -r flow/lib/cell_cuts.py -rd gds="..." -rd layer=21/0 -rd out=FILE
# Writes the cut shapes of one via layer in each cell of the kit's layouts, one
# line a shape: cell, then the box in nm from the cell's origin. The cells'
# LEF obstructions leave some of these cuts out, so the layouts are read.
import pya

number, datatype = (int(part) for part in layer.split("/"))
lines = []
for file in gds.split():
    layout = pya.Layout()
    layout.read(file)
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for cell in layout.each_cell():
        for shape in cell.each_shape(index):
            box = shape.dbbox()
            nm = [round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)]
            lines.append(f"{cell.name} {nm[0]} {nm[1]} {nm[2]} {nm[3]}")
if not lines:
    raise SystemExit(f"no shape on layer {layer} in {gds}")
with open(out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
