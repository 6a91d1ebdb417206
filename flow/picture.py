# -----------------------------------------------------------------------------
# picture.py  Layout picture with cells coloured by unit
# -----------------------------------------------------------------------------
# Usage: klayout -zz -r flow/picture.py -rd boxes=TXT -rd png=PNG
import os
import pya

colours = {
    "die": 0xffffff, "macro": 0x909090, "other": 0xdadada,
    "u_ingest": 0xe6194b, "u_discriminator": 0xf58231, "u_reciprocal": 0xffe119,
    "u_estimator": 0x3cb44b, "u_scheduler": 0x911eb4, "u_kalman": 0x000075,
    "lane0": 0x4363d8, "lane1": 0x42d4f4, "lane2": 0x469990, "lane3": 0x808000,
    "u_output": 0xf032e6, "u_fifo": 0x9a6324, "u_sideband": 0xe6194b,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(boxes) as source:
    for line in source:
        unit, x0, y0, x1, y1 = line.split()
        if unit.startswith("u_bank"):
            unit = "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

scratch = png + ".oas"
layout.write(scratch)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = props.source.split()[0].split("@")[0] if props.source else ""
    colour = colours.get(name, 0x000000)
    props.fill_color = colour
    props.frame_color = 0x000000 if name in ("die", "macro") else colour
    props.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image(png, 1400, 1000)
os.remove(scratch)
