#!/usr/bin/env python3
"""Draw a routed GDS as a small PNG with the kit's layer colours."""

import argparse
import os

import klayout.lay as lay

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

# drawn metal from M2 up, one colour a layer; the cells' own layers would hide the wiring
SHOWN = {20: 0x3050ff, 30: 0x20c040, 40: 0xe0c020, 50: 0xff3030, 60: 0xd040d0, 70: 0x20d0d0,
         80: 0xff9020, 90: 0xffffff}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default=LAYER_PROPERTIES)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = properties.source_layer in SHOWN and properties.source_datatype == 0
        if properties.visible:
            properties.fill_color = SHOWN[properties.source_layer]
            properties.frame_color = SHOWN[properties.source_layer]
            properties.dither_pattern = 1
        view.set_layer_properties(layers, properties)
        layers.next()
    box = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
