#!/usr/bin/env python3
# Layout picture from a stream

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a merged layout stream.")
    parser.add_argument("gds", help="the layout stream, blocks merged in")
    parser.add_argument("png", help="the picture to write")
    parser.add_argument("--layers", default="40,60,235", help="GDS layers to draw (datatype 0)")
    parser.add_argument("--size", default="1100x720", help="width x height in pixels")
    arguments = parser.parse_args()
    layers = {int(layer) for layer in arguments.layers.split(",")}
    width, height = (int(value) for value in arguments.size.split("x"))

    # Load the stream with every level of the hierarchy shown
    print(f"picture_gds: reading {arguments.gds}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.add_missing_layers()

    # Show the chosen layers only, so that the rows' fill does not cover the rest
    layout = view.cellview(0).layout()
    shown = 0
    entry = view.begin_layers()
    while not entry.at_end():
        index = entry.current().layer_index()
        properties = entry.current().dup()
        info = layout.get_info(index) if index >= 0 else None
        properties.visible = info is not None and info.layer in layers and info.datatype == 0
        shown += properties.visible
        view.set_layer_properties(entry, properties)
        entry.next()
    if shown == 0:
        print(f"picture_gds: FAIL none of the layers {arguments.layers} is in {arguments.gds}")
        return 1

    view.zoom_fit()
    view.save_image(arguments.png, width, height)
    print(f"picture_gds: wrote {arguments.png}, {shown} layers, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
