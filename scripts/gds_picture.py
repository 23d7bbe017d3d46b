#!/usr/bin/env python3
"""Layout picture of a merged GDS."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to a PNG, with chosen layers hidden.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layer-properties", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--hide", action="append", default=[], help="layer name to hide, for example M9")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layer_properties)
    view.max_hier()

    # Hide the named layers
    hidden = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        words = properties.name.split()
        if len(words) >= 4 and words[3] in arguments.hide:
            properties.visible = False
            view.set_layer_properties(iterator, properties)
            hidden += 1
        iterator.next()
    if arguments.hide and not hidden:
        sys.exit("picture: none of the layers to hide were found")

    box = view.active_cellview().cell.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.resize(arguments.width, height)
    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture: {arguments.png}, {arguments.width} x {height} pixels, {hidden} layers hidden")


if __name__ == "__main__":
    main()
