# Streams the final DEF to GDS with the cells' own layouts, by the platform's layer map. Run as
# klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds=OUT -rd tech=LYT -rd lefs="..." -rd cells="..."
# -rd allow_empty=REGEX
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cells.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell needs a layout of its own, but for the macros that ship none
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    drawn = child.child_cells() or any(not child.shapes(layer).is_empty() for layer in layout.layer_indexes())
    if not drawn and not re.fullmatch(allow_empty, child.name):
        empty.append(child.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# no creation or modification dates, so that the same layout always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print(f"gds: wrote {gds}, top cell {top.name} with {top.child_cells()} cells")
