# Placement picture by unit
#
# klayout -zz -r flow/picture.py -rd design=PLACED.def -rd lefs="TECH.lef CELLS.lef.." -rd image=FILE.png

import re
import sys

import pya

# Run from the project's root, where the reader lies in flow/
sys.path.insert(0, "flow")
import deflef  # noqa: E402

# Units by instance path, each with its own color
UNITS = [
    ("axi_in", r"^u_core\.u_axi_in\.", 0xe6194b), ("txn", r"^u_core\.u_txn\.", 0x3cb44b),
    ("hazard", r"^u_core\.u_hazard\.", 0xffa000), ("snoop", r"^u_core\.u_snoop\.", 0x4363d8),
    ("axi_out", r"^u_core\.u_axi_out\.", 0xf58231), ("wbuf", r"^u_core\.u_wbuf\.", 0x911eb4),
    ("rbuf", r"^u_core\.u_rbuf\.", 0x42d4f4), ("core", r"^u_core\.", 0xbfef45),
    ("rx_lane", r"^u_rx_lane\d\.", 0xf032e6), ("tx_lane", r"^u_tx_lane\d\.", 0x469990),
    ("align/unpack", r"^u_(lane_align|rx_unpack)\.", 0x9a6324), ("hdr_queue", r"^u_hdr_queue\.", 0x800000),
    ("tx_pack/fifo", r"^u_(tx_pack|tx_fifo_ctrl)\.", 0x808000), ("csr/link/clock", r"^u_(csr|link|clock_div)\.", 0x000075),
    ("synchronizers", r"_sync\d?\.", 0xff0000),
]

macros = deflef.read_lef(lefs.split())
placed = deflef.read_def(design, macros)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
other = layout.layer(100, 0)
blocks = layout.layer(101, 0)
die = layout.layer(102, 0)
top.shapes(die).insert(pya.DBox(*placed.die))


def place(component):
    name = component.name.replace("\\", "")
    for unit, pattern, _ in UNITS:
        if re.search(pattern, name):
            return layers[unit]
    return other


for component in placed.components.values():
    macro = macros.get(component.master)
    if macro is None or component.width == 0:
        continue
    if macro.kind == "BLOCK":
        target = blocks
    elif component.master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        target = place(component)
    top.shapes(target).insert(pya.DBox(*component.box()))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

for (unit, _, color), layer_index in zip(UNITS, range(1, len(UNITS) + 1)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_index}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
for source, fill, frame in (("100/0", 0xb0b0b0, 0xb0b0b0), ("101/0", 0x303030, 0x000000), ("102/0", 0xffffff, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if source != "102/0" else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1040)
print("wrote", image)
