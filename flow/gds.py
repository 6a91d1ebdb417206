# -----------------------------------------------------------------------------
# gds.py  GDS stream of the routed layout with cell and SRAM layouts
# -----------------------------------------------------------------------------
# Usage: klayout -zz -r flow/gds.py -rd routed=DEF -rd top=NAME -rd gds=OUT
#        -rd lyt=TECH.lyt -rd lefs="A B" -rd cells="A.gds B.gds"
# LEF paths are given whole, because the technology file names its LEF
# relative to the DEF's folder, and a DEF streamed from elsewhere then loses
# its vias with only a warning.
import os
import sys
import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Cells from the LEF are abstracts: clear them and read the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: no via cells, so the LEF vias were not found")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")

stream.write(gds)
print(f"gds: {gds} written, {stream.cells()} cells, {vias} via cells")
