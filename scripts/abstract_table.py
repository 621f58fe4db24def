#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_table.py
# Pin groups, power straps and obstructions of the block abstract
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

PIN_GROUPS = ["ha0_*", "ha1_*", "mig_*", "reg_*", "scan_*", "clk_core", "clk_reg", "rst_*"]
STRAP_LAYERS = {"M8": "horizontal", "M9": "vertical"}
SUPPLY_USES = {"POWER", "GROUND"}

# Pin shapes are written on the die edge, so a shape that lies within this
# distance of an edge is on that side.
EDGE_TOLERANCE = 0.001

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING_LAYERS = BLOCKED_LAYERS + list(STRAP_LAYERS)
DATABASE_UNITS = 1000

# An opening counts as pin access only within this distance of a signal pin
# of its layer. The abstract cuts two track pitches around a pin; a wider reach
# would let a gap in the cover pass as a notch.
NOTCH_REACH = 0.25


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


def read_shapes(words, at, stop, path, polygons=None):
    # Only obstructions (with a list for their POLYGON layers) refuse
    # statements other than LAYER, RECT and POLYGON.
    shapes = []
    layer = None
    while words[at] != stop:
        if words[at] == "LAYER":
            layer = words[at + 1]
            at = words.index(";", at) + 1
        elif words[at] in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"{path}: shape before any LAYER")
            if words[at] == "POLYGON" and polygons is not None:
                polygons.append(layer)
            box, at = shape_box(words, at, path)
            shapes.append((layer, box))
        elif polygons is not None:
            raise AbstractError(f"{path}: unparsed statement '{' '.join(words[at:words.index(';', at)])}' in OBS")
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
                macro = {"name": words[at + 1], "size": None, "pins": {}, "obs": [], "obs_polygons": [],
                         "rects": words.count("RECT")}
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
                        shapes, at = read_shapes(words, at + 1, "END", path, macro["obs_polygons"])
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
# Obstructions
# ============================================================================

def to_units(box, path):
    units = []
    for value in box:
        scaled = value * DATABASE_UNITS
        if abs(scaled - round(scaled)) > 1e-6:
            raise AbstractError(f"{path}: coordinate {value} is off the {1 / DATABASE_UNITS} um grid")
        units.append(round(scaled))
    return tuple(units)


def clip(box, window):
    clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def union_area(boxes):
    # Sweep in x over a segment tree of the distinct y edges.
    if not boxes:
        return 0
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    slot = {y: index for index, y in enumerate(ys)}
    events = sorted([(box[0], 1, slot[box[1]], slot[box[3]]) for box in boxes]
                    + [(box[2], -1, slot[box[1]], slot[box[3]]) for box in boxes])
    count = [0] * (4 * len(ys))
    covered = [0] * (4 * len(ys))

    def update(node, low, high, first, last, delta):
        if last <= low or high <= first:
            return
        if first <= low and high <= last:
            count[node] += delta
        else:
            middle = (low + high) // 2
            update(2 * node, low, middle, first, last, delta)
            update(2 * node + 1, middle, high, first, last, delta)
        if count[node]:
            covered[node] = ys[high] - ys[low]
        elif high - low == 1:
            covered[node] = 0
        else:
            covered[node] = covered[2 * node] + covered[2 * node + 1]

    total = 0
    previous = events[0][0]
    for x, delta, first, last in events:
        total += covered[1] * (x - previous)
        previous = x
        update(1, 0, len(ys) - 1, first, last, delta)
    return total


def clusters_of(zones):
    # Zones that touch share one opening search.
    groups = []
    for zone in sorted(zones):
        joined = [group for group in groups if any(touches(zone, other) for other in group)]
        merged = [zone] + [member for group in joined for member in group]
        groups = [group for group in groups if group not in joined] + [merged]
    return groups


def openings_in(zones, boxes, pins):
    # Free cells of the zones on a grid of all edges in the window, joined
    # by shared sides into openings, each of which must touch a pin.
    window = (min(zone[0] for zone in zones), min(zone[1] for zone in zones),
              max(zone[2] for zone in zones), max(zone[3] for zone in zones))
    inside = [clipped for clipped in (clip(box, window) for box in boxes) if clipped]
    xs = sorted({edge for box in inside + zones for edge in (box[0], box[2])})
    ys = sorted({edge for box in inside + zones for edge in (box[1], box[3])})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    free = set()
    for zone in zones:
        for i in range(column[zone[0]], column[zone[2]]):
            for j in range(row[zone[1]], row[zone[3]]):
                free.add((i, j))
    for box in inside:
        for i in range(column[box[0]], column[box[2]]):
            for j in range(row[box[1]], row[box[3]]):
                free.discard((i, j))

    openings, strays = 0, []
    while free:
        start = free.pop()
        members, stack = [start], [start]
        while stack:
            i, j = stack.pop()
            for neighbour in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if neighbour in free:
                    free.remove(neighbour)
                    members.append(neighbour)
                    stack.append(neighbour)
        cells = [(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i, j in members]
        if any(touches(cell, pin) for cell in cells for pin in pins):
            openings += 1
        else:
            strays.append(min(cells))
    return openings, strays


def obstruction_rows(macro, path):
    width, height = macro["size"]
    die = to_units((0, 0, width, height), path)
    die_area = die[2] * die[3]
    reach = round(NOTCH_REACH * DATABASE_UNITS)

    by_layer = {}
    for layer, box in macro["obs"]:
        by_layer.setdefault(layer, []).append(to_units(box, path))
    pins_by_layer = {}
    for pin in macro["pins"].values():
        if pin["use"] not in SUPPLY_USES:
            for layer, box in pin["shapes"]:
                pins_by_layer.setdefault(layer, []).append(to_units(box, path))

    faults = []
    for layer in sorted(set(macro["obs_polygons"])):
        faults.append(f"POLYGON in the OBS of {layer}, whose cover is not measured exactly")
    for layer in by_layer:
        if layer not in ROUTING_LAYERS:
            faults.append(f"OBS on {layer}, which is no routing layer M1 to M9")
    for layer in STRAP_LAYERS:
        if layer not in by_layer:
            faults.append(f"no OBS on {layer}")
    for layer in BLOCKED_LAYERS:
        if layer not in by_layer:
            faults.append(f"no OBS on {layer}")

    rows = []
    for layer, boxes in by_layer.items():
        inside = [clipped for clipped in (clip(box, die) for box in boxes) if clipped]
        blocked = union_area(inside)
        openings = "-"
        if layer in BLOCKED_LAYERS:
            pins = pins_by_layer.get(layer, [])
            zones = [clipped for clipped in (clip((pin[0] - reach, pin[1] - reach, pin[2] + reach, pin[3] + reach), die)
                                             for pin in pins) if clipped]
            away = die_area - union_area(inside + zones)
            if away:
                faults.append(f"{layer} leaves {away / DATABASE_UNITS ** 2:.3f} um2 open away from its signal pins")
            count, strays = 0, []
            for cluster in clusters_of(zones):
                near = [pin for pin in pins if any(touches(pin, zone) for zone in cluster)]
                found, missed = openings_in(cluster, inside, near)
                count += found
                strays.extend(missed)
            if strays:
                x, y = min(strays)[:2]
                faults.append(f"{layer} has {len(strays)} openings near its pins that touch none, the first at "
                              f"({x / DATABASE_UNITS:.3f}, {y / DATABASE_UNITS:.3f})")
            openings = str(count)
        rows.append([layer, str(len(boxes)), f"{100 * blocked / die_area:.1f}", openings])
    return rows, faults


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
    parser = argparse.ArgumentParser(description="Pin groups, power straps and obstructions of a block LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default=None)
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        pins = pin_rows(macro)
        straps = strap_rows(macro)
        obstructions, faults = obstruction_rows(macro, args.lef)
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

    # The table is printed before a verdict on the cover, so that a failing
    # abstract still shows what it blocks.
    kilobytes = os.path.getsize(args.lef) / 1000
    print(simple_table(f"Obstructions of the abstract, {macro['rects']} RECT statements in all, {kilobytes:.1f} kB",
                       ["Layer", "Rectangles", "Blocked %", "Openings"], obstructions))
    if faults:
        print(f"abstract_table: FAIL, {'; '.join(faults)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
