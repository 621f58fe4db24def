#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_table.py
# Pin groups and power straps of the block abstract
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

PIN_GROUPS = ["ha0_*", "ha1_*", "mig_*", "reg_*", "scan_*", "clk_core", "clk_reg", "rst_*"]
STRAP_LAYERS = {"M8": "horizontal", "M9": "vertical"}
SUPPLY_USES = {"POWER", "GROUND"}

# Pin shapes are written on the die edge, so a shape that lies within this
# distance of an edge is on that side.
EDGE_TOLERANCE = 0.001


class AbstractError(Exception):
    pass


# ============================================================================
# LEF reading
# ============================================================================

def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


def shape_box(words, at, path):
    # RECT [MASK n] x0 y0 x1 y1 ; or POLYGON [MASK n] x y x y ... ;
    end = words.index(";", at)
    values = words[at + 1:end]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise AbstractError(f"{path}: cannot read the shape '{' '.join(words[at:end])}'")
    if words[at] == "RECT" and len(numbers) != 4 or len(numbers) < 4 or len(numbers) % 2:
        raise AbstractError(f"{path}: cannot read the shape '{' '.join(words[at:end])}'")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys)), end + 1


def read_shapes(words, at, stop, path):
    shapes = []
    layer = None
    while words[at] != stop:
        if words[at] == "LAYER":
            layer = words[at + 1]
            at = words.index(";", at) + 1
        elif words[at] in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"{path}: shape before any LAYER")
            box, at = shape_box(words, at, path)
            shapes.append((layer, box))
        else:
            at = words.index(";", at) + 1
    return shapes, at + 1


def read_macro(path, name):
    words = tokens_of(path)
    macro = None
    try:
        at = 0
        while at < len(words):
            if words[at] == "MACRO" and (name is None or words[at + 1] == name):
                macro = {"name": words[at + 1], "size": None, "pins": {}, "obs": []}
                at += 2
                while not (words[at] == "END" and words[at + 1] == macro["name"]):
                    if words[at] == "SIZE":
                        macro["size"] = (float(words[at + 1]), float(words[at + 3]))
                        at += 5
                    elif words[at] == "PIN":
                        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                        pin_name = words[at + 1]
                        at += 2
                        while not (words[at] == "END" and words[at + 1] == pin_name):
                            if words[at] == "PORT":
                                shapes, at = read_shapes(words, at + 1, "END", path)
                                pin["shapes"].extend(shapes)
                            elif words[at] in ("USE", "DIRECTION"):
                                pin[words[at].lower()] = words[at + 1]
                                at += 3
                            else:
                                at = words.index(";", at) + 1
                        macro["pins"][pin_name] = pin
                        at += 2
                    elif words[at] == "OBS":
                        shapes, at = read_shapes(words, at + 1, "END", path)
                        macro["obs"].extend(shapes)
                    else:
                        at = words.index(";", at) + 1
                break
            at += 1
    except (IndexError, ValueError):
        raise AbstractError(f"{path}: unexpected end or token inside MACRO")
    if macro is None:
        raise AbstractError(f"{path}: no MACRO {name or ''} found".replace("  ", " "))
    if macro["size"] is None:
        raise AbstractError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise AbstractError(f"{path}: MACRO {macro['name']} has no PIN")
    return macro


# ============================================================================
# Pin groups
# ============================================================================

def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= EDGE_TOLERANCE:
        return "west"
    if x1 >= width - EDGE_TOLERANCE:
        return "east"
    if y0 <= EDGE_TOLERANCE:
        return "south"
    if y1 >= height - EDGE_TOLERANCE:
        return "north"
    return None


def pin_rows(macro):
    width, height = macro["size"]
    members = {}
    faults = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        group = next((pattern for pattern in PIN_GROUPS if fnmatch.fnmatchcase(name, pattern)), None)
        if group is None:
            faults.append(f"port {name} is in no pin group")
            continue
        if not pin["shapes"]:
            faults.append(f"port {name} has no pin shape")
            continue
        for layer, box in pin["shapes"]:
            side = side_of(box, width, height)
            if side is None:
                faults.append(f"pin {name} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) has no side")
                continue
            along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            members.setdefault((group, side, layer), {})[name] = along
    if faults:
        raise AbstractError("; ".join(faults))

    rows = []
    for group in PIN_GROUPS:
        keys = [key for key in members if key[0] == group]
        if not keys:
            raise AbstractError(f"no port matches the pin group {group}")
        for key in sorted(keys):
            places = members[key].values()
            axis = "y" if key[1] in ("west", "east") else "x"
            rows.append([group, key[1], key[2], str(len(members[key])), axis,
                         f"{min(places):.2f}", f"{max(places):.2f}"])
    return rows


# ============================================================================
# Power straps
# ============================================================================

def pitch_text(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if high - low < 0.001 else f"{low:.2f} to {high:.2f}"


def strap_rows(macro):
    width, height = macro["size"]
    rows = []
    for layer, direction in STRAP_LAYERS.items():
        widths, pitches, counts, ends = [], [], {}, []
        for name, pin in sorted(macro["pins"].items()):
            if pin["use"] not in SUPPLY_USES:
                continue
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            if not boxes:
                raise AbstractError(f"supply pin {name} has no strap on {layer}")
            if direction == "horizontal":
                spans = sorted((box[1], box[3]) for box in boxes)
            else:
                spans = sorted((box[0], box[2]) for box in boxes)
            widths.extend(high - low for low, high in spans)
            pitches.extend(later[0] - earlier[0] for earlier, later in zip(spans, spans[1:]))
            counts[name] = len(spans)
            ends.extend([spans[0][0], spans[-1][1]])
        if not counts:
            raise AbstractError("no supply pin in the abstract")
        if not pitches:
            raise AbstractError(f"a single strap per supply on {layer}, no pitch")

        # The abstract obstructs each pair of straps with their spacing as one
        # band, and the top level routes only in the gaps between bands.
        bands = sorted((box[1], box[3]) if direction == "horizontal" else (box[0], box[2])
                       for obs_layer, box in macro["obs"] if obs_layer == layer)
        if bands:
            band_width = pitch_text([high - low for low, high in bands])
            gaps = [later[0] - earlier[1] for earlier, later in zip(bands, bands[1:])]
            gap_width = pitch_text(gaps) if gaps else "none"
        else:
            band_width, gap_width = "none", "none"
        if len(set(counts.values())) == 1:
            count_text = f"{next(iter(counts.values()))} each"
        else:
            count_text = ", ".join(f"{name} {count}" for name, count in counts.items())
        axis = "y" if direction == "horizontal" else "x"
        rows.append([layer, direction, count_text, pitch_text(widths), pitch_text(pitches),
                     band_width, gap_width, axis, f"{min(ends):.2f}", f"{max(ends):.2f}"])
    return rows


# ============================================================================
# Tables
# ============================================================================

def simple_table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda row: ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule]
                     + [line(row) for row in rows] + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description="Pin groups and power straps of a block LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default=None)
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        pins = pin_rows(macro)
        straps = strap_rows(macro)
    except AbstractError as error:
        print(f"abstract_table: FAIL, {error}", file=sys.stderr)
        return 1

    width, height = macro["size"]
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES)
    print(simple_table(f"Pin groups of {macro['name']}, {width:.3f} by {height:.3f} um, positions in um",
                       ["Group", "Side", "Layer", "Pins", "Axis", "From", "To"], pins))
    print(simple_table(f"Power straps of {' and '.join(supplies)}, in um",
                       ["Layer", "Direction", "Straps per net", "Width", "Pitch", "Blocked band", "Open gap",
                        "Axis", "From", "To"],
                       straps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
