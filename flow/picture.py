# Placement picture from picture_boxes.tcl's box list, drawn by KLayout
# klayout -zz -r flow/picture.py -rd boxes=FILE -rd image=FILE.png [-rd width=PIXELS -rd height=PIXELS]

import pya

FIXED = {
    "die": 0x404040, "core": 0x808080, "macro": 0x3050a0, "soft": 0xe0e0e0,
    "hard": 0xff0000, "pin": 0xffffff, "overflow": 0xff0000, "flop": 0x909090, "other": 0x606060,
    "spare": 0xff40ff,
}
PALETTE = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6, 0xbcf60c, 0xfabebe]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
legend = []
with open(boxes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            legend.append(kind)
        x1, y1, x2, y2 = (round(float(number) * 1000) for number in numbers)
        if kind in ("die", "core"):
            outline = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
            top.shapes(layers[kind]).insert(pya.Path(outline, 100))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

layout.write(image + ".oas")
view = pya.LayoutView()
view.load_layout(image + ".oas", False)
view.clear_layers()
view.max_hier()
modules = [kind for kind in legend if kind not in FIXED]
order = ["soft", "hard"] + [kind for kind in legend if kind in ("flop", "other")] + modules + ["macro", "spare", "pin", "overflow", "core", "die"]
for kind in order:
    if kind not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{legend.index(kind) + 1}/0"
    colour = FIXED[kind] if kind in FIXED else PALETTE[modules.index(kind) % len(PALETTE)]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
    print(f"{kind}: #{colour:06x}")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-frame-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
# width and height may be given with -rd, for example to fit a strip
view.save_image(image, int(globals().get("width", 1800)), int(globals().get("height", 1100)))
