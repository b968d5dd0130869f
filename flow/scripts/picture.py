# Layout picture from an instance box list: klayout -zz -rd boxes=F -rd image=F -r picture.py
import pya

colors = {
    "die": 0x000000, "macro": 0x808080, "lane0": 0x1f77b4, "lane1": 0xd62728, "profile": 0x2ca02c,
    "event_ring": 0x9467bd, "apb": 0x8c564b, "core_regs": 0xe377c2, "ingress": 0xff7f0e,
    "egress": 0x17becf, "counters": 0xbcbd22, "other": 0xb0b0b0, "egress_clock": 0xff0000,
    "slew_repair": 0x000000,
}
# The egress registers' clock chains and the clock slew ECO's buffers are
# drawn larger, to show at this scale.
grown = {"egress_clock": 2.0, "slew_repair": 3.0}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(boxes):
    group, *numbers = line.split()
    x0, y0, x1, y1 = (float(number) for number in numbers)
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    margin = grown.get(group, 0.0)
    box = pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    if group == "die":
        top.shapes(layers[group]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.5))
    else:
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for group, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(group) + 1}/0@1"
    properties.fill_color = colors.get(group, 0xb0b0b0)
    properties.frame_color = colors.get(group, 0xb0b0b0)
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
