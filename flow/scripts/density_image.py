# klayout -zz -r density_image.py -rd layout=DEF -rd lefs="LEF ..." -rd out=PNG [-rd bin=4]
# Standard-cell density of a placed layout in square bins (share of each bin's area that cells
# cover, taps and fill left out), in five shades, with the macros and partitions drawn over it.
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()
step = float(globals().get("bin", "4"))
cell_bin = int(step / design.dbu)

sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

area = {}
blocks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = instance.bbox()
    if box.empty() and name in sizes:
        width, height = sizes[name]
        box = pya.Box(0, 0, int(width / design.dbu), int(height / design.dbu)).transformed(instance.trans)
    if name.startswith(("fakeram", "fakeregfile")) or (name in sizes and not name.endswith(("_L", "_R", "_SL"))):
        blocks.append(box)
        continue
    key = (box.center().x // cell_bin, box.center().y // cell_bin)
    area[key] = area.get(key, 0) + box.area()

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("density")
shades = [(0.0, 0xf4f4f4), (0.2, 0xc6dbef), (0.4, 0x6baed6), (0.6, 0x2171b5), (0.75, 0x08306b)]
layers = [picture.layer(10 + index, 0) for index in range(len(shades))]
block_layer = picture.layer(2, 0)
die_layer = picture.layer(4, 0)
canvas.shapes(die_layer).insert(top.bbox())
for (x, y), covered in area.items():
    share = covered / float(cell_bin * cell_bin)
    index = max(i for i, (low, color) in enumerate(shades) if share >= low)
    canvas.shapes(layers[index]).insert(pya.Box(x * cell_bin, y * cell_bin, (x + 1) * cell_bin, (y + 1) * cell_bin))
for box in blocks:
    canvas.shapes(block_layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
entries = [(10 + index, color, 0) for index, (low, color) in enumerate(shades)] + [(2, 0xd98c26, 0), (4, 0x000000, 1)]
for number, color, dither in entries:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
box = canvas.dbbox()
width = 1000
view.save_image(out, width, int(width * box.height() / box.width()))
