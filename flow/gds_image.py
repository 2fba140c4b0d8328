#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_image.py : picture of a routed level from its merged GDS
# -----------------------------------------------------------------------------

import argparse

import klayout.lay as lay

# =============================================================================
# Layers
# =============================================================================

# ASAP7 layer, datatype, colour and stipple, lowest first. M1 and M2 carry
# the cells and the rails, which at this scale only fill the rows, so they
# are left out. The grid's straps stand 2.7 um apart on M9 and would cover
# the die at this scale, so M9 is drawn in outline only, and M8 sparsely
# stippled and transparent, so that the slices show through them.
LAYERS = [
    ("M3", 30, 0, 0x1d6a52, 0, False),
    ("M4", 40, 0, 0x2a5d8f, 2, False),
    ("M5", 50, 0, 0x8e44ad, 3, False),
    ("M6", 60, 0, 0xc0392b, 3, False),
    ("M7", 70, 0, 0x48c9b0, 0, False),
    ("M8", 80, 0, 0xe67e22, 9, True),
    ("M9", 90, 0, 0x7f7a40, 1, True),
]

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

view = lay.LayoutView()
index = view.load_layout(args.gds, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
top = view.cellview(index).layout().top_cell()
box = top.dbbox()
view.max_hier()

# The last entry of the list is drawn on top.
view.clear_layers()
for name, layer, datatype, colour, stipple, transparent in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = stipple
    properties.transparent = transparent
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.png, args.width, height, 0, 0, 0, box, False)
print(f"{args.png}: {args.width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um")
