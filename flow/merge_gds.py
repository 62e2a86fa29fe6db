# GDS of the routed block

import sys

import klayout.db as db

# Arguments as name=value pairs
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
layer_file = arguments["lyt"]
def_file = arguments["def"]
lef_files = arguments["lef"].split(",")
gds_files = arguments["gds"].split(",")
output = arguments["out"]

# Read the DEF with the platform's layer map and the cells' own layouts
# The LEF paths are given whole, because the technology file would look for
# them beside the DEF and drop the vias without an error.
technology = db.Technology()
technology.load(layer_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = gds_files
options.lefdef_config.macro_resolution_mode = 2
print(f"Reading {def_file} with {len(lef_files)} LEF and {len(gds_files)} GDS files")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Check that every cell got its layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"FAIL cells without a layout: {', '.join(sorted(empty)[:20])}")

# Copy the block's pin shapes from datatype 16 to 20 on each metal
copied = 0
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    region = db.Region(top.shapes(pin))
    top.shapes(drawing).insert(region)
    copied += region.count()
print(f"Copied {copied} pin shapes to datatype 20")

# Write no dates, so that a rebuild gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"Wrote {output}: top cell {top.name}, {layout.cells()} cells")
