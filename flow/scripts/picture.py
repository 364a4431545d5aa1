import os
import re

import pya

SHOWN = os.environ.get("PICTURE_LAYERS", "OUTLINE CELLS BLOCKS PLACEMENT_BLK Metal5 TopMetal1 "
                       "Metal2.PIN Metal3.PIN Metal4.PIN TopMetal1.PIN").split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_net_names = False
config.produce_inst_names = False

view = pya.LayoutView()
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# Standard cells come in as empty cells, which the view draws as labels only:
# their outlines are copied into the top cell on a layer of their own.
sizes = {}
for lef in config.lef_files:
    with open(lef) as stream:
        text = stream.read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
layout = view.cellview(0).layout()
top = view.cellview(0).cell
cells = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
blocks = layout.layer(pya.LayerInfo(201, 0, "BLOCKS"))
with open(os.environ["PICTURE_DEF"]) as stream:
    text = stream.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placed = re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                    text, re.M)
for master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / scale
    y0 = float(y) / scale
    shapes = top.shapes(blocks if master.startswith(("RM_", "rxbf")) else cells)
    shapes.insert(pya.DBox(x0, y0, x0 + width, y0 + height))
view.add_missing_layers()

# Cells, macros, keep-outs, pins and the upper supply straps; the lower layers
# hold only pin shapes and rails before routing.
COLOURS = {"CELLS": 0x2e8b57, "BLOCKS": 0x9090b0, "PLACEMENT_BLK": 0xd04040, "Metal5": 0x8040c0,
           "TopMetal1": 0x3060d0, "TopMetal2": 0x60a0e0}
layer = view.begin_layers()
while not layer.at_end():
    index = layer.current().layer_index()
    properties = layer.current().dup()
    name = layout.get_info(index).name if index >= 0 else ""
    properties.visible = name in SHOWN
    if name in COLOURS:
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 1 if name in ("CELLS", "BLOCKS") else 5
    view.set_layer_properties(layer, properties)
    layer.next()

for name in ("cell-box-visible", "text-visible", "ghost-cells-visible"):
    view.set_config(name, "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ.get("PICTURE_WIDTH", "800")),
                int(os.environ.get("PICTURE_HEIGHT", "550")))
