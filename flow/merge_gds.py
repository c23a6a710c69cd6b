# Stream a routed DEF to GDS with the layout of every cell, memory and partition.
# Run as: klayout -b -r flow/merge_gds.py -rd def=D -rd gds=G -rd top=T -rd lefs="..." -rd cells="..."
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF WITH ITS LEF VIEWS
# The LEF files are named outright, since a technology file's own paths count from the
# DEF's folder and the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The DEF reader fills each cell with its LEF shapes; those are cleared and the cell's GDS
# is read in its place. Vias and fill made by the reader are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's GDS holds the kit's cells too, which then replace themselves.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, cell_options)

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
faults = 0
for cell in result.each_cell():
    # The memories' GDS holds a few empty placeholder cells of the bit cell kit.
    if cell.is_empty() and "_BITKIT_" not in cell.name:
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        faults += 1
result.write(gds)
print(f"gds: {gds} written with {result.cells()} cells, {faults} faults")
sys.exit(1 if faults else 0)
