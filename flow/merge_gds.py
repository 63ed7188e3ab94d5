# ==============================================================================
# merge_gds.py : final layout from the DEF and the cells' GDS
# ==============================================================================

import re
import sys

import pya

# The SRAM's GDS holds placeholder cells of its bit kit with no shapes
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_")

# ------------------------------------------------------------------------------
# DEF with the LEF views
# ------------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The LEF views of the cells make way for their drawn layout
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for stream in gds_files.split():
    layout.read(stream)

# ------------------------------------------------------------------------------
# Top cell alone, checked and written
# ------------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1

result.write(out)
print(f"wrote {out}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
