import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# READER SETTINGS
# The kit's layout technology gives the DEF reader its layer map and pin
# datatypes. LEF paths are made absolute, because the reader would count
# relative ones from the DEF's folder and drop vias it cannot find.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    sys.exit(f"stream: no cell {design} in the DEF")  # noqa: F821

# CELL LAYOUTS
# Abstracts from the LEF are emptied, keeping the vias that the DEF reader
# made, and each cell is then filled from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's GDS holds cells that the kit's files hold too, with the
# same layout, so a later file overwrites rather than adds to them.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():  # noqa: F821
    layout.read(path, cell_options)

# CHECKS
# Every cell under the top must have a layout; SRAM leaf cells that the kit
# ships empty are the exception.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")
output = pya.Layout()
output.dbu = layout.dbu
copy = output.create_cell(design)  # noqa: F821
copy.copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != copy.cell_index() and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# The library and cell headers carry no write time, so a rebuild gives the
# same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out, save_options)  # noqa: F821
print(f"stream: wrote {out} with {output.cells()} cells")  # noqa: F821
