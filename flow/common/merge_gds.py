# GDS merge from DEF and cell layouts

import os
import sys

import pya

# Take the variables that klayout -rd gives: def, out, lefs, gds and tech
def_file = globals()["def"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]

# Read the DEF with the LEF views, paths made absolute
# The technology's LEF paths would else count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("merge: read %s, top cell %s, %d cells" % (def_file, top.name, layout.cells()))

# Replace each abstract by its layout
names = {layout.cell(index).name for index in top.each_child_cell()}
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, gds_options)
    print("merge: read %s" % path)

# Check that every instantiated cell has a layout, and drop the library's unused cells
empty = sorted(name for name in names if layout.cell(name).is_empty())
if empty:
    print("merge: cells without a layout: %s" % " ".join(empty))
    sys.exit(1)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("merge: wrote %s, %d cells" % (out, layout.cells()))
