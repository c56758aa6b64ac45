#!/usr/bin/env python3
"""Layout picture for the README.

This script generates doc/layout.png, a small PNG of the final layout, from the streamed GDS.
It runs with the KLayout Python module:

    $PYTHON_EXE scripts/render_layout.py [GDS] [PNG]

The picture shows the routing layers M2 to M7 (dark blue, green, red, yellow, violet, cyan),
with the SRAM macros as outlines. The supply mesh on M8 and M9 and the cells' own layers are
left out, because they would cover the rest.
"""

import os
import sys

import klayout.lay as lay

DEFAULT_GDS = "build/flow/results/asap7/mangrove_srch/base/6_final.gds"
DEFAULT_PNG = "doc/layout.png"
SHOWN_LAYERS = {
    20: 0x2a3f73,
    30: 0x2f6b3a,
    40: 0xb03a3a,
    50: 0xd9a521,
    60: 0xa64dc2,
    70: 0x3fc4c4,
}
WIDTH = 1000
SIZE_LIMIT = 200 * 1024


def main():
    gds = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_GDS
    png = sys.argv[2] if len(sys.argv) > 2 else DEFAULT_PNG
    layer_properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                    "platforms/asap7/KLayout/asap7.lyp")

    # Load the layout
    print(f"render_layout: reading {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    if os.path.exists(layer_properties):
        view.load_layer_props(layer_properties)
    view.max_hier()

    # Keep only the routing layers, filled solid in colours of their own
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = props.source_layer in SHOWN_LAYERS and props.source_datatype == 0
        if props.visible:
            props.fill_color = SHOWN_LAYERS[props.source_layer]
            props.frame_color = SHOWN_LAYERS[props.source_layer]
            props.dither_pattern = 0
        view.set_layer_properties(layer, props)
        layer.next()

    # Fit the die into the picture
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    box = view.active_cellview().cell.dbbox()

    # Write the picture, smaller until it fits the size limit
    width = WIDTH
    while True:
        height = max(1, round(width * box.height() / box.width()))
        view.save_image_with_options(png, width, height, 0, 1, 0, box, False)
        size = os.path.getsize(png)
        print(f"render_layout: wrote {png}, {width} x {height} pixels, {size // 1024} KB")
        if size <= SIZE_LIMIT or width <= 300:
            break
        width = int(width * 0.8)


if __name__ == "__main__":
    main()
