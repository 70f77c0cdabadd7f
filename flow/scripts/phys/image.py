#!/usr/bin/env python3
"""Picture of a level from its DEF: cells, macros, supply straps and pins, or the wires in a window of it."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--straps", nargs="*", default=["M5", "M6", "M7"])
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--routing", nargs="*", metavar="LAYER", help="metal layers, drawn in the order given")
parser.add_argument("--markers")
args = parser.parse_args()

options = db.LoadLayoutOptions()
config = options.lefdef_config
# The reader looks for relative LEF paths beside the DEF
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (201/0)"
config.produce_special_routing = True
config.special_routing_suffix = ".SPECIAL"
config.produce_pins = True
config.pins_suffix = ".PIN"
config.produce_routing = args.routing is not None
config.produce_via_geometry = True
config.via_geometry_suffix = ".VIA"
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_labels = True
config.labels_suffix = ".LABEL"

view = lay.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
view.max_hier()
view.clear_layers()

layout = view.active_cellview().layout()

# The LEF reader draws no cell bodies, so each master gets its outline from its SIZE
sizes = {}
for lef in args.lef:
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        block = re.search(r"CLASS BLOCK", body) is not None
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
# Fill and tap cells on a layer of their own, drawn faintly, so that the logic stands out
cell_layer = layout.layer(db.LayerInfo(210, 0, "CELLS"))
macro_layer = layout.layer(db.LayerInfo(211, 0, "MACROS"))
fill_layer = layout.layer(db.LayerInfo(212, 0, "FILL"))
for cell in layout.each_cell():
    if cell.name in sizes:
        width, height, block = sizes[cell.name]
        if block:
            layer = macro_layer
        elif cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            layer = fill_layer
        else:
            layer = cell_layer
        cell.shapes(layer).insert(db.DBox(0, 0, width, height))


def show(names, frame, fill, dither=0, width=1):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if set(names.split(";")) & set(info.name.split(";")):
            props = lay.LayerPropertiesNode()
            props.source = f"{info.name}" if info.name else f"{info.layer}/{info.datatype}"
            props.source_layer = info.layer
            props.source_datatype = info.datatype
            props.source_name = info.name
            props.frame_color = frame
            props.fill_color = fill
            props.dither_pattern = dither
            props.width = width
            view.insert_layer(view.end_layers(), props)


# Cells, then the straps or wires above them, then the pins
show("OUTLINE", 0x404040, 0xffffff, 1)
if args.routing is None:
    show("FILL", 0xf0f0f0, 0xf4f4f4, 0)
    show("CELLS", 0x7090b8, 0xb8cce4, 0)
show("MACROS", 0x303030, 0x909090, 0, 2)
show("BLOCKAGE", 0xe0a040, 0xe0a040, 1)
if args.routing is None:
    strap_colors = {"M5": 0x60a060, "M6": 0xa060a0, "M7": 0x4080c0, "M8": 0xc08040, "M9": 0x40a0a0}
    for layer in args.straps:
        show(f"{layer}.SPECIAL", strap_colors[layer], strap_colors[layer], 1)
else:
    metal_colors = {"M1": 0xc8c8c8, "M2": 0x90b8f0, "M3": 0xe88a10, "M4": 0x80d090, "M5": 0xd0b0f0,
                    "M6": 0xf0b0d0, "M7": 0xa0e0e0}
    cut_colors = {"V1": 0x606060, "V2": 0x0020c0, "V3": 0x803000, "V4": 0x007020, "V5": 0x6000a0, "V6": 0x900050}
    metals = args.routing or list(metal_colors)
    for layer in metals:
        show(f"{layer};{layer}.SPECIAL;{layer}.VIA", metal_colors[layer], metal_colors[layer])
    for layer, color in cut_colors.items():
        below, above = f"M{layer[1]}", f"M{int(layer[1]) + 1}"
        if below in metals and above in metals:
            show(f"{layer}.VIA", color, color)

    # The wires would hide the cells, so only their frames are drawn, and on top
    show("CELLS", 0x202020, 0x202020, 1)

for layer in ("M4.PIN", "M5.PIN"):
    show(layer, 0xc03030, 0xc03030, 0, 2)

# Router markers
if args.markers:
    marker_layer = layout.layer(db.LayerInfo(220, 0, "MARKERS"))
    top = view.active_cellview().cell
    with open(args.markers) as handle:
        for corners in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", handle.read()):
            top.shapes(marker_layer).insert(db.DBox(*map(float, corners)))
    show("MARKERS", 0xff0000, 0xff0000, 1, 3)

if args.window:
    box = db.DBox(*args.window)
else:
    box = view.active_cellview().cell.dbbox().enlarged(1.0, 1.0)
height = max(1, int(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png, args.width, height)
