# ECO 1 picture: the die with a red mark on each delay cell, and a close view of the write-mask
# cluster with cell outlines and M2 to M4 wires. Run as klayout -zz -r.
# Variables: def_file, lef_files (space separated), cells (the ECO's cell list), image, zoom_image,
# zoom_box ("x0 y0 x1 y1", um), pixels.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# Delay cells from the cell list: kind, name, master, x, y
mark = layout.layer(pya.LayerInfo(1000, 0, "ECO1"))
outline = layout.layer(pya.LayerInfo(1001, 0, "ECO1CELL"))
with open(cells) as fh:
    for line in fh:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "delay":
            continue
        x, y = float(fields[3]), float(fields[4])
        top.shapes(mark).insert(pya.DBox(x - 1.2, y - 1.2, x + 1.4, y + 1.5))
        top.shapes(outline).insert(pya.DBox(x, y, x + 0.216, y + 0.27))
view.add_missing_layers()


def show(names):
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        name = props.source.split()[0]
        props.visible = name in names
        if name in ("ECO1", "ECO1CELL"):
            props.fill_color = 0xff0000
            props.frame_color = 0xff0000
            props.dither_pattern = 0
        view.set_layer_properties(layer, props)
        layer.next()


view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
side = int(pixels)

show({"M4.OBS", "M8", "ECO1"})
view.zoom_fit()
view.save_image(image, side, int(side * 1.5))

show({"OUTLINE", "M2", "M3", "M4", "M4.OBS", "ECO1CELL"})
x0, y0, x1, y1 = (float(v) for v in zoom_box.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(zoom_image, side, side)
