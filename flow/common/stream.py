import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# LAYOUT
# The DEF brings the cells as their LEF abstracts. Each but the vias is
# emptied and filled again from the kit's GDS.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds.split():
    layout.read(path)

# A cell left empty has no drawn layout. The macros named as black boxes
# may stay so, as the sign-off takes them; any other stops the stream.
allowed = set(black_boxes.split())
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in allowed:
        print(f"stream: {cell.name} is a black box")
    else:
        missing.append(cell.name)
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# The kit's other cells came in as new tops; only the design's own tree is
# written.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"stream: wrote {out} with top cell {top.name}")
