# klayout -zz -r eco1_image.py -rd layout=DEF -rd lefs="LEF ..." -rd cells=LIST -rd out=PNG
# the ECO's cells as red marks over the floorplan's blocks and rows
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()

sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
added = {line.strip().replace("\\", "") for line in open(cells) if line.strip()}

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("eco")
kinds = {"partitions": (3, 0x6a9955), "macros": (2, 0xd98c26), "die": (4, 0x000000), "eco": (5, 0xd62728)}
layers = {kind: picture.layer(number, 0) for kind, (number, color) in kinds.items()}
canvas.shapes(layers["die"]).insert(top.bbox())
mark = int(1.2 / design.dbu)
found = 0
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if box.empty() and name in sizes:
        width, height = sizes[name]
        box = pya.Box(0, 0, int(width / design.dbu), int(height / design.dbu)).transformed(instance.trans)
    if name.startswith(("fakeram", "fakeregfile")):
        canvas.shapes(layers["macros"]).insert(box)
    elif name in sizes and not name.endswith(("_L", "_R", "_SL")):
        canvas.shapes(layers["partitions"]).insert(box)
    elif str(instance.property(1)).replace("\\", "") in added:
        center = box.center()
        canvas.shapes(layers["eco"]).insert(pya.Box(center.x - mark, center.y - mark, center.x + mark, center.y + mark))
        found += 1
if found != len(added):
    raise SystemExit(f"eco1_image: {found} of {len(added)} ECO cells found in {layout}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, (number, color) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
box = canvas.dbbox()
width = 1000
view.save_image(out, width, int(width * box.height() / box.width()))
