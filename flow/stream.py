import re
import sys

import pya


def fail(message):
    print("ERROR: " + message)
    sys.exit(1)


# DESIGN
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design)
if top is None:
    fail("%s has no cell %s" % (def_file, design))

# CELL LAYOUTS
# The DEF reader fills each macro with its LEF abstract. Those are cleared so that the GDS files supply
# the real layouts, and only the vias, which the DEF and the technology LEF define, are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    print("reading " + path)
    layout.read(path)

unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.cell(index).prune_cell()

# EMPTY CELLS
allowed = re.compile(allowed_empty) if allowed_empty else None
missing = []
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print("allowed empty cell " + cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail("%d cells have no layout: %s" % (len(missing), ", ".join(sorted(missing))))

# WRITE
# KLayout stamps the library and every structure with the time of writing unless told not to, and the
# GDS must be the same bytes whenever its inputs are.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = "LIB"
layout.write(gds_out, options)
print("%s: %s and %d cells below it" % (gds_out, design, len(top.called_cells())))
