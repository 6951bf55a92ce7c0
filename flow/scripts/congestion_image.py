# klayout -zz -r congestion_image.py -rd map=TSV -rd out=PNG [-rd column=all]
# Picture of a congestion map from congestion_map.tcl: each bin shaded by the global router's
# usage against capacity (wires, straps and macro obstructions together), from white below 30%
# to red at 90% and over.
import pya

rows = open(map).read().splitlines()
header = rows[0].split("\t")
index = header.index(globals().get("column", "all"))
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("congestion")
shades = [(0.0, 0xffffff), (0.3, 0xfee8c8), (0.5, 0xfdbb84), (0.7, 0xfc8d59), (0.8, 0xe34a33), (0.9, 0xb30000)]
layers = [picture.layer(10 + number, 0) for number in range(len(shades))]
die = pya.Box()
for row in rows[1:]:
    fields = row.split("\t")
    x0, y0, x1, y1 = (int(float(value) * 1000) for value in fields[:4])
    box = pya.Box(x0, y0, x1, y1)
    die += box
    if fields[index] == "-":
        continue
    share = float(fields[index])
    number = max(i for i, (low, color) in enumerate(shades) if share >= low)
    canvas.shapes(layers[number]).insert(box)
frame = picture.layer(4, 0)
canvas.shapes(frame).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (low, color) in enumerate(shades):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{10 + number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "4/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
width = 1000
view.save_image(out, width, int(width * die.height() / die.width()))
