# ---------------------------------------------------------------------------
# clock_picture.py : PNG of the clock structure from its points
# ---------------------------------------------------------------------------
# Run as: klayout -b -r flow/clock_picture.py -rd points=POINTS.txt -rd png=PICTURE.png
# The points come from scripts/clock_structure.py --points. Tree wires are
# drawn as straight lines from driver to load, not as routed.

import pya

# Marker size (um) and colour of each class
STYLES = {
    "MACRO": (0, 0xb0b0b0, 0xe4e4e4),
    "leaf_buffers": (4, 0x6aa84f, 0x6aa84f),
    "stage_gates": (9, 0x00a0c0, 0x00a0c0),
    "gate_copies": (9, 0x1c4fa0, 0x1c4fa0),
    "gates": (14, 0x1c4fa0, 0x1c4fa0),
    "tree_buffers": (10, 0xe08000, 0xe08000),
    "region_roots": (26, 0xc00000, 0xc00000),
    "balance_buffers": (18, 0xc00000, 0xffffff),
    "SRAM_taps": (22, 0xa000a0, 0xa000a0),
    "padding": (4, 0x808080, 0x808080),
    "stage_ties": (0, 0, 0),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(list(STYLES) + ["CORE", "WIRE"])}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


for line in open(globals()["points"]):
    fields = line.split()
    kind = fields[0]
    if kind == "CORE":
        x0, y0, x1, y1 = map(float, fields[1:5])
        for edge in (box(x0, y0, x1, y0 + 2), box(x0, y1 - 2, x1, y1), box(x0, y0, x0 + 2, y1), box(x1 - 2, y0, x1, y1)):
            top.shapes(layers["CORE"]).insert(edge)
    elif kind == "MACRO":
        top.shapes(layers["MACRO"]).insert(box(*map(float, fields[1:5])))
    elif kind == "CELL":
        size = STYLES[fields[1]][0] / 2
        if size:
            x, y = map(float, fields[2:4])
            top.shapes(layers[fields[1]]).insert(box(x - size, y - size, x + size, y + size))
    elif kind == "WIRE":
        x0, y0, x1, y1 = map(float, fields[2:6])
        path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.5)
        top.shapes(layers["WIRE"]).insert(path)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colours = dict(STYLES)
colours["CORE"] = (0, 0x000000, 0x000000)
colours["WIRE"] = (0, 0xe08000, 0xe08000)
order = ["MACRO", "CORE", "WIRE", "padding", "leaf_buffers", "stage_gates", "gate_copies", "gates",
         "tree_buffers", "balance_buffers", "region_roots", "SRAM_taps"]
for name in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    size, frame, fill = colours[name]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(globals()["png"], 1200, 800)
