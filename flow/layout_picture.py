#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py
# Small picture of the final GDS
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to a PNG file.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--hide", nargs="*", default=[], help="layer/datatype pairs left out, such as 80/0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Upper supply straps cover the block, so they are left out.
    hidden = set(args.hide)
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        if f"{props.source_layer}/{props.source_datatype}" in hidden:
            props.visible = False
            view.set_layer_properties(layer, props)
        layer.next()

    # The picture takes the die's proportions, without the labels' extent.
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.width} x {height} written to {args.out}")


if __name__ == "__main__":
    main()
