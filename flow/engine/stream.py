import os
import sys

import pya

# klayout -rd gives lyt, lefs, gds_files, black_boxes, def_file and out; the slice's abstract and layout come
# from the environment, since only the top places the slice. The kit ships its SRAMs as abstracts only: those named
# in black_boxes are streamed as empty cells, black boxes, whose pins sign-off draws from their LEF to check the
# spacing of the project's wires to them. Any other cell without a layout stops the stream.
lef_files = lefs.split() + [os.environ["SLICE_LEF"]]
layout_files = gds_files.split()
slice_layout = os.environ.get("SLICE_GDS", "")
if slice_layout and os.path.exists(slice_layout):
    layout_files.append(slice_layout)
else:
    print(f"stream: no slice layout at '{slice_layout}', the slices stay as their LEF abstract")

# the technology's own LEF paths count from the DEF's folder, so every LEF goes in by its full path
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
# a macro that no layout file holds is first drawn from its LEF, and a kit SRAM is then emptied
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# each cell that a layout file holds loses its LEF abstract and takes that layout
drawn = set()
for path in layout_files:
    source = pya.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in layout_files:
    layout.read(path)

# the kit's SRAMs at the top lose the shapes that the LEF reader gave them
boxes = set(black_boxes.split())
for cell in layout.each_cell():
    if cell.name in boxes and cell.name not in drawn:
        cell.clear()

# only what the top uses is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
used = {result.cell(index).name for index in result.top_cell().each_child_cell()}
abstract = sorted(name for name in used if name not in drawn and name not in boxes and not name.startswith("VIA"))
empty = sorted(result.cell(index).name for index in result.each_cell_top_down() if result.cell(index).is_empty())
unexpected = sorted(set(empty) - boxes)
result.write(out)

print(f"stream: {out} with {len(used)} cells under {top.name}")
print(f"stream: kit SRAMs streamed as empty cells, black boxes: {' '.join(sorted(boxes & set(empty))) or 'none'}")
if abstract or unexpected:
    print(f"stream: cells without a layout of their own: {' '.join(abstract + unexpected)}")
    sys.exit(1)
