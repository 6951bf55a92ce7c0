# klayout -zz -r image.py -rd layout=DEF -rd lefs="LEF ..." -rd out=PNG
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()

# block sizes from their LEFs, for blocks that the reader leaves empty
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# one layer a kind of instance
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("floorplan")
kinds = {"cells": (1, 0xb8cde0), "partitions": (3, 0x6a9955), "macros": (2, 0xd98c26), "die": (4, 0x000000)}

# registers of the eight link ingress units, in a colour each
links = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
for link, color in enumerate(links):
    kinds[f"link{link}"] = (10 + link, color)
layers = {kind: picture.layer(number, 0) for kind, (number, color) in kinds.items()}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = instance.bbox()
    if box.empty() and name in sizes:
        width, height = sizes[name]
        box = pya.Box(0, 0, int(width / design.dbu), int(height / design.dbu)).transformed(instance.trans)
    if name.startswith(("fakeram", "fakeregfile")):
        kind = "macros"
    elif name in sizes and not name.endswith(("_L", "_R", "_SL")):
        kind = "partitions"
    else:
        kind = "cells"
        match = re.match(r"link\\?\[(\d)\\?\]\.u_ingress", str(instance.property(1)))
        if match:
            kind = f"link{match.group(1)}"
    canvas.shapes(layers[kind]).insert(box)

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
width = 800
view.save_image(out, width, int(width * box.height() / box.width()))
