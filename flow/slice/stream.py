# GDS of a routed level: the DEF's wires and vias, with each cell's layout from the kit's GDS files.
# Run as: klayout -zz -r stream.py -rd lyt=... -rd lefs="..." -rd gds_files="..." -rd black_boxes="..."
#         -rd def_file=... -rd out=...
# The kit ships its SRAMs as abstracts only. Those named in black_boxes are streamed as empty cells, black boxes:
# sign-off draws a black box's pins from its LEF and checks the spacing of the project's wires to them. Any other
# cell without a layout stops the stream.
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# the .lyt names its technology LEF relative to the DEF's folder, which would lose the vias of a DEF
# written elsewhere, so every LEF is given here by its full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells that the kit's GDS files draw
drawn = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# their LEF abstracts are cleared and filled from the GDS files, which are merged in by cell name
placed = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.name in drawn and cell.name in placed:
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# only the top and what it places goes into the stream
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top.name)
streamed_top.copy_tree(top)

# the kit's SRAMs lose the shapes that the LEF reader gave them; any other cell without a layout is an error
boxes = set(black_boxes.split())
abstract = []
empty = []
for index in streamed_top.each_child_cell():
    cell = streamed.cell(index)
    if cell.name in boxes and cell.name not in drawn:
        cell.clear()
        abstract.append(cell.name)
    elif cell.is_empty() or cell.bbox().empty() or (cell.name not in drawn and not cell.name.startswith("VIA")):
        empty.append(cell.name)

print("stream: %d cells placed, %d drawn from the kit's GDS" % (len(placed), len(placed & drawn)))
for name in sorted(abstract):
    print("stream: %s has no GDS and is streamed as an empty cell, a black box" % name)
if empty:
    print("stream: cells without a layout of their own: %s" % " ".join(sorted(empty)))
    sys.exit(1)

streamed.write(out)
print("stream: wrote %s" % out)
