# -----------------------------------------------------------------------------
# image.py  PNG picture of a stage's layout from its DEF
# -----------------------------------------------------------------------------
# Usage: klayout -zz -r flow/image.py -rd layout=DEF -rd png=PNG -rd lefs="A B"
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (237/5)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
