# Layout picture: reads a DEF with the kit's LEFs and writes a PNG, run as klayout -zz -r.
# Variables: def_file, lef_files (space separated), image, pixels.
# Shown: the macros' obstructions, signal and clock wires on M4 to M7 and the supply straps on M8 and M9.
# Rails, cell interiors, fill and the dense M1 to M3 wiring are hidden: with them the core reads as one
# colour and neither the floorplan nor the routing shows.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
shown = {"M4", "M5", "M6", "M7", "M8", "M9", "M1.OBS", "M4.OBS"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    # a DEF's layers have no name; the source reads "M4 18/0@1"
    props.visible = props.source.split()[0] in shown
    view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
side = int(pixels)
view.save_image(image, side, int(side * 1.5))
