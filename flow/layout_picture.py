#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py
# Small picture of the routed block
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Colours. Wires below M5 are left out, because at this scale they fill the
# logic areas and hide the cells.
MACRO_COLOUR = 0x4A5A78
CELL_COLOUR = 0xB8860B
WIRE_COLOURS = {
    "M5": 0x2E8B57,
    "M6": 0xC8402C,
    "M7": 0x2F62C8,
}
SKIPPED_PREFIXES = ("FILLER", "DECAP", "TAPCELL", "VIA")


def lef_sizes(lef_paths, dbu):
    """Size of each LEF macro in database units."""
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        pattern = r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.S | re.M):
            sizes[name] = db.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))
    return sizes


def read_layout(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    # Supply straps and vias go to layers of their own, which the picture
    # leaves out, since they would hide the signal routes.
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 5
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 6
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def picture_layout(layout, lef_paths, macros):
    """A flat copy with the macro and logic cell boxes and the signal wires."""
    sizes = lef_sizes(lef_paths, layout.dbu)
    if missing := sorted(set(macros) - set(sizes)):
        raise SystemExit(f"layout_picture: no LEF size for {', '.join(missing)}")
    picture = db.Layout()
    picture.dbu = layout.dbu
    top = layout.top_cell()
    target = picture.create_cell(top.name)

    macro_boxes = db.Region()
    cell_boxes = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes or name.startswith(SKIPPED_PREFIXES):
            continue
        box = sizes[name].transformed(instance.trans)
        if name in macros:
            macro_boxes.insert(box)
        else:
            cell_boxes.insert(box)
    layers = {"CELLS": picture.layer(db.LayerInfo(101, 0, "CELLS")),
              "MACROS": picture.layer(db.LayerInfo(100, 0, "MACROS")),
              "DIE": picture.layer(db.LayerInfo(102, 0, "DIE"))}
    target.shapes(layers["CELLS"]).insert(cell_boxes.merged())
    target.shapes(layers["MACROS"]).insert(macro_boxes)
    target.shapes(layers["DIE"]).insert(top.bbox())

    for name in WIRE_COLOURS:
        found = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
        if not found:
            raise SystemExit(f"layout_picture: no layer {name} in the layout")
        layers[name] = picture.layer(layout.get_info(found[0]))
        target.shapes(layers[name]).insert(top.shapes(found[0]))
    return picture, layers


def style(view, picture, layer_index, colour, frame=None, pattern=0):
    info = picture.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block to a PNG file.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="LEF names of the macros")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_layout(args.def_path, args.lef)
    picture, layers = picture_layout(layout, args.lef, set(args.macros))

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier_levels = 1
    view.clear_layers()

    # A later layer is drawn over the earlier ones. The cells are stippled
    # over the wires, so that both show.
    for name, colour in WIRE_COLOURS.items():
        style(view, picture, layers[name], colour)
    style(view, picture, layers["CELLS"], CELL_COLOUR, frame=CELL_COLOUR, pattern=2)
    style(view, picture, layers["MACROS"], MACRO_COLOUR, frame=0x1C2433)
    style(view, picture, layers["DIE"], 0x000000, pattern=1)

    box = layout.top_cell().dbbox()
    box = box.enlarged(db.DVector(box.width() * 0.01, box.width() * 0.01))
    height = int(round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.width} x {height} written to {args.out}")


if __name__ == "__main__":
    main()
