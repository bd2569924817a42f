# Layout picture
#
# Run with: klayout -zz -r scripts/layout_image.py -rd def_file=DESIGN.def -rd png=OUT.png -rd lefs="A.lef B.lef ..."

import pya

# Read the DEF with the technology, cell and macro abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(def_file, options)

# Draw it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

view.zoom_fit()
view.save_image(png, 1600, 820)
print(f"wrote {png}")
