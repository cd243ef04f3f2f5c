import os
import re

import pya

level = os.environ["LEVEL"]
stage = os.environ["STAGE"]
build = os.path.join(os.environ["BUILD_DIR"], level)
name = {"3_place": "placed", "6_final": "routed"}[stage]
image = os.path.join(os.environ["PROJECT_DIR"], "doc", "images", "%s_%s.png" % (level, name))

# CLASSES
# Each instance becomes a filled box on the layer of its class.
classes = [
    ("die", r"^die$", 0x000000, False),
    ("core", r"^core$", 0x7f7f7f, False),
    ("pin", r"^pin$", 0x9467bd, True),
    ("macro", r"^(fakeram|bsm_lane)", 0xa0a0a0, True),
    ("tap", r"^(TAP|FILL|DECAP)", 0xe0e0e0, True),
    ("scan flop", r"^(SDF|DFF|DHL|DLL)", 0x1f77b4, True),
    ("clock gate", r"^ICG", 0xd62728, True),
    ("buffer", r"^(BUF|INV|HB)", 0x2ca02c, True),
    ("logic", r".", 0xffa040, True),
]

# Writes the view's image, 900 pixels along the longer side.
def save(view, box):
    longer = 900
    if box.width() > box.height():
        width, height = longer, int(longer * box.height() / box.width())
    else:
        width, height = int(longer * box.width() / box.height()), longer
    view.save_image(image, width, height)
    print("wrote %s (%d x %d)" % (image, width, height))


# ROUTED LAYOUT
# The routed picture is the final GDS, with the routing layers of the cells
# and wires in one colour each, lower layers first.
if stage == "6_final":
    metals = [(19, 0xb0b0b0), (20, 0x1f77b4), (30, 0x2ca02c), (40, 0xff7f0e),
              (50, 0xd62728), (60, 0x9467bd), (70, 0x8c564b)]
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(os.path.join(build, "6_final.gds"), False)
    for number, color in metals:
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    save(view, view.active_cellview().layout().top_cell().bbox())
    raise SystemExit(0)

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(level)
layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
with open(os.path.join(build, "3_place.boxes")) as lines:
    for line in lines:
        name, *corners = line.split()
        box = pya.Box(*[int(value) for value in corners])
        for index, (_, pattern, _, _) in enumerate(classes):
            if re.match(pattern, name):
                cell.shapes(layers[index]).insert(box)
                break

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (_, _, color, filled) in enumerate(classes):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

save(view, cell.bbox())
