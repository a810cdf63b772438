# Layout stream from DEF

import sys

import klayout.db as db

design, def_file, tech_file, gds_file = sys.argv[1:5]
lef_files = sys.argv[5].split()
cell_gds_files = sys.argv[6].split()
empty_allowed = sys.argv[7].split()

# Read the DEF with the kit's layer map
# The LEF paths are given whole, because the kit's technology file names them relative to the DEF's folder.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = db.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file}")

# Clear the LEF views of the cells
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell layouts
for path in cell_gds_files:
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the design's tree alone
streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

# Check every placed cell has a layout
missing = [cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name not in empty_allowed]
for name in missing:
    print(f"stream: {name} has no layout")
if missing:
    sys.exit(1)

# Write the stream
streamed.write(gds_file)
print(f"stream: wrote {gds_file}")
