# Renders a DEF of the slice, with its LEFs, to a PNG.
#   klayout -zz -rd def=FILE -rd png=FILE -rd lefs=A.lef,B.lef [-rd width=PIXELS] -r scripts/layout_picture.py
import pya

def_path = globals()["def"]
width = globals().get("width", "1000")
# cell outlines hide the wiring once the rows are filled, so a routed picture leaves them out
outlines = globals().get("outlines", "1") == "1"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.produce_cell_outlines = outlines
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(width) * 26 // 100)
