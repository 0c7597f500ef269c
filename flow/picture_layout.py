# Picture of the routed layout
#
# klayout -zz -r flow/picture_layout.py -rd gds=FINAL.gds -rd layers=PLATFORM.lyp -rd image=FILE.png

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing layers and the macros' outlines, not the cells' insides
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "BOUNDARY"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.name.split()[0] if properties.name else ""
    properties.visible = any(name.upper().startswith(layer) for layer in shown)
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1040)
print("wrote", image)
