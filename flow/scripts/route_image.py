# klayout -zz -r route_image.py -rd gds=GDS -rd layers=LYP -rd out=PNG
import pya

# M4 and above, each in a colour of its own, so the picture stays small
metals = {40: 0xd62728, 50: 0x9467bd, 60: 0xff7f0e, 70: 0x17becf,
          80: 0x8c564b, 90: 0xe377c2}

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for info in layout.layer_infos():
    if info.datatype != 0 or info.layer not in metals:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.fill_color = metals[info.layer]
    props.frame_color = metals[info.layer]
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(out, 800, 533, 0, 0, 0, pya.DBox(), False)
