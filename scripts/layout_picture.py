import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "sram", "partition", "pin"], 1)}

for line in open(boxes_file):
    kind, _, x0, y0, x1, y1 = line.split()
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")

# colour the layers that the view made for the shapes
colours = {"die": 0xff404040, "cell": 0xff3060c0, "sram": 0xffd04020, "partition": 0xff20a040, "pin": 0xffe0c000}
patterns = {"die": 1, "cell": 0, "sram": 0, "partition": 5, "pin": 0}
names = list(layers)
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    kind = names[int(properties.source.split("/")[0]) - 1]
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = patterns[kind]
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(picture, 800, 500)
