import re
import sys

import pya

# INPUTS
# Given with klayout -rd: platform, def_file, cells (GDS files), lefs,
# allow_empty (pattern of cells that may stay empty), top, out.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# The LEF paths in the kit's .lyt count from the DEF's folder, so they are
# given in full here; a missing technology LEF drops every via silently.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The cells come in with their LEF outlines; these are cleared so that the
# cell layouts from GDS take their place. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# TOP PINS
# The port shapes stand on the pin datatype alone; each is copied to the
# drawing datatype of its metal, so that tracing the metal reaches the port.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251 and 19 <= info.layer <= 90:
        drawing = layout.layer(info.layer, 0)
        top_cell.shapes(drawing).insert(top_cell.shapes(index))

# CHECKS
empty = re.compile(allow_empty)
faults = 0
used = set()
for instance in top_cell.each_inst():
    used.add(instance.cell.name)
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not name.startswith("VIA_"):
        if empty.fullmatch(name):
            print(f"cell {name} has no layout and stays a black box")
        else:
            print(f"cell {name} has no layout")
            faults += 1

# OUTPUT
# Only the top cell and what it instantiates are written.
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top_cell.cell_index())
layout.write(out, writer)
print(f"wrote {out}: {len(used)} cells, {faults} without layout")
sys.exit(1 if faults else 0)
