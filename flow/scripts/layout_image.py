# Layout picture: reads a DEF with the kit's LEFs and writes a PNG, run as klayout -zz -r.
# Variables: def_file, lef_files (space separated), image, pixels.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
side = int(pixels)
view.save_image(image, side, int(side * 1.5))
