# Picture of the routed layout
#
# klayout -zz -r flow/picture_layout.py -rd gds=FINAL.gds -rd layers=PLATFORM.lyp -rd image=FILE.png

import pya

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the drawn routing layers, not the cells' insides. The platform's
# layer names read "19 / 0 M1 drawing".
colors = {"M2": 0x4363d8, "M3": 0xe6194b, "M4": 0x3cb44b, "M5": 0xf58231, "M6": 0x911eb4, "M7": 0x42a4c4}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.replace("/", " ").split()
    layer = words[2] if len(words) >= 4 and words[3] == "drawing" else ""
    properties.visible = layer in colors
    if layer in colors:
        properties.fill_color = colors[layer]
        properties.frame_color = colors[layer]
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1040)
print("wrote", image)
