#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_lef.py
# Block abstract with whole-block obstructions
# ----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS   = ["M8", "M9"]
PIN_LAYERS     = ["M4", "M5"]
SUPPLY_USES    = {"POWER", "GROUND"}
DATABASE_UNITS = 1000

# A whole-block obstruction is wide metal, which must stand 0.072 um from a
# wire on M4 and M5 (SPACINGTABLE), so each pin's notch reaches two pitches
# beyond it. One pitch left the router with spacing faults at every pin.
NOTCH_PITCHES  = 2
NUMBER         = re.compile(r"([-+]?)(\d*)(?:\.(\d*))?")

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ",
                    "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS   = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR",
                    "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPARTIALMETALAREA",
                    "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
                    "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                    "ANTENNAMAXCUTCAR"}


class AbstractError(Exception):
    pass


# ============================================================================
# LEF tokens
# ============================================================================

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")


def tokens_of(text, path):
    # Quoted strings may span lines and hold '#' and ';', so the text is
    # scanned as one piece and comments are cut only outside quotes.
    pattern = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
    if pattern.sub(" ", text).strip():
        raise AbstractError(f"{path}: a quote is not closed")
    words, starts = [], []
    for match in pattern.finditer(text):
        word = match.group()
        if word[0] != "#":
            words.append(word)
            starts.append(match.start())
    breaks = [match.start() for match in re.finditer("\n", text)]
    return words, [bisect.bisect_left(breaks, start) for start in starts]


class Reader:
    def __init__(self, text, path):
        self.words, self.lines = tokens_of(text, path)
        self.path = path
        self.at = 0

    def more(self):
        return self.at < len(self.words)

    def peek(self, ahead=0):
        if self.at + ahead >= len(self.words):
            raise AbstractError(f"{self.path}: unexpected end of file")
        return self.words[self.at + ahead]

    def line(self, index=None):
        index = self.at if index is None else index
        return self.lines[min(index, len(self.lines) - 1)]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def statement(self):
        try:
            end = self.words.index(";", self.at)
        except ValueError:
            raise AbstractError(f"{self.path}: unexpected end of file")
        words = self.words[self.at:end]
        self.at = end + 1
        return words

    def expect(self, word):
        if self.peek() != word:
            raise AbstractError(f"{self.path}: line {self.line() + 1}: expected '{word}', found '{self.peek()}'")
        self.take()

    def fail(self, what):
        raise AbstractError(f"{self.path}: line {self.line() + 1}: unparsed statement '{what}'")


def to_units(text, path):
    match = NUMBER.fullmatch(text)
    if not match or not (match.group(2) or match.group(3)):
        raise AbstractError(f"{path}: '{text}' is no number")
    sign, whole, fraction = match.group(1), match.group(2) or "0", (match.group(3) or "").rstrip("0")
    if len(fraction) > 3:
        raise AbstractError(f"{path}: {text} is off the {1 / DATABASE_UNITS} um grid")
    units = int(whole) * DATABASE_UNITS + int(fraction.ljust(3, "0"))
    return -units if sign == "-" else units


def micron_text(units):
    sign = "-" if units < 0 else ""
    whole, fraction = divmod(abs(units), DATABASE_UNITS)
    return f"{sign}{whole}.{fraction:03d}".rstrip("0").rstrip(".") if fraction else f"{sign}{whole}"


# ============================================================================
# Technology LEF
# ============================================================================

def read_tech(path):
    reader = Reader(read_text(path), path)
    layers = {}
    while reader.more():
        word = reader.take()
        if word == "END" and reader.peek() == "LIBRARY":
            break
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            name = reader.take()
            body = []
            while not (reader.peek() == "END" and reader.peek(1) == name):
                body.append(reader.take())
            reader.at += 2
            if word == "LAYER":
                layers[name] = layer_values(name, body, path)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
            while not (reader.peek() == "END" and reader.peek(1) == word):
                reader.take()
            reader.at += 2
        elif word != ";":
            while reader.take() != ";":
                pass
    return layers


def layer_values(name, body, path):
    # Some statements of the kit's technology LEF end without ';', so only
    # statements that open the body or follow a ';' are read.
    values = {"type": None, "pitch": None}
    starts = [0] + [index + 1 for index, word in enumerate(body) if word == ";"]
    for start in starts:
        if start >= len(body):
            continue
        key = body[start]
        argument = body[start + 1] if start + 1 < len(body) else ";"
        if key == "TYPE":
            values["type"] = argument
        elif key == "PITCH":
            values["pitch"] = to_units(argument, f"{path}: layer {name} PITCH")
    return values


# ============================================================================
# Block LEF
# ============================================================================

def read_block(path):
    text = read_text(path)
    reader = Reader(text, path)
    block = {"text": text, "macro": None}
    while reader.more():
        word = reader.peek()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    reader.fail(" ".join(words))
                if to_units(words[2], path) != to_units(str(DATABASE_UNITS), path):
                    raise AbstractError(f"{path}: DATABASE MICRONS {words[2]}, only {DATABASE_UNITS} is handled")
            reader.expect("END")
            reader.expect("UNITS")
        elif word == "MACRO":
            if block["macro"] is not None:
                raise AbstractError(f"{path}: more than one MACRO")
            block["macro"] = read_macro(reader)
        elif word == "END" and reader.peek(1) == "LIBRARY":
            reader.at += 2
            if reader.more():
                reader.fail(reader.peek())
        else:
            reader.fail(word)
    if block["macro"] is None:
        raise AbstractError(f"{path}: no MACRO")
    return block


def read_macro(reader):
    path = reader.path
    reader.take()
    macro = {"name": reader.take(), "size": None, "pins": {}, "obs": None, "obs_lines": None}
    while not (reader.peek() == "END" and reader.peek(1) == macro["name"]):
        word = reader.peek()
        if word == "SIZE":
            words = reader.statement()
            if len(words) != 4 or words[2] != "BY":
                reader.fail(" ".join(words))
            macro["size"] = (to_units(words[1], path), to_units(words[3], path))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 3 or any(to_units(value, path) for value in words[1:]):
                raise AbstractError(f"{path}: ORIGIN other than 0 0 is not handled")
        elif word in MACRO_STATEMENTS:
            reader.statement()
        elif word == "PIN":
            reader.take()
            name = reader.take()
            macro["pins"][name] = read_pin(reader, name)
        elif word == "OBS":
            if macro["obs"] is not None:
                raise AbstractError(f"{path}: more than one OBS in MACRO {macro['name']}")
            first = reader.line()
            if reader.line(reader.at - 1) == first:
                raise AbstractError(f"{path}: line {first + 1}: OBS shares its line, which is not handled")
            reader.take()
            macro["obs"] = read_geometry(reader, "OBS")
            last = reader.line(reader.at - 1)
            if reader.line() == last:
                raise AbstractError(f"{path}: line {last + 1}: the END of OBS shares its line, which is not handled")
            macro["obs_lines"] = (first, last)
        else:
            reader.fail(word)
    reader.at += 2
    if macro["size"] is None:
        raise AbstractError(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


def read_pin(reader, name):
    pin = {"use": "SIGNAL", "shapes": []}
    while not (reader.peek() == "END" and reader.peek(1) == name):
        word = reader.peek()
        if word == "PORT":
            reader.take()
            pin["shapes"].extend(read_geometry(reader, f"pin {name}"))
        elif word == "USE":
            pin["use"] = reader.statement()[1]
        elif word in PIN_STATEMENTS:
            reader.statement()
        else:
            reader.fail(word)
    reader.at += 2
    return pin


def read_geometry(reader, owner):
    # Shapes up to the END of a PORT or OBS
    path = reader.path
    shapes = []
    layer = None
    options = []
    while reader.peek() != "END":
        words = reader.statement()
        if words[0] == "LAYER" and len(words) >= 2:
            layer, options = words[1], words[2:]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"{path}: {owner}: shape before any LAYER")
            values = words[1:]
            mask = None
            if values[:1] == ["MASK"]:
                mask, values = values[1], values[2:]
            numbers = [to_units(value, path) for value in values]
            if words[0] == "RECT" and len(numbers) != 4:
                reader.fail(" ".join(words))
            if words[0] == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
                reader.fail(" ".join(words))
            shapes.append({"layer": layer, "options": options, "kind": words[0], "mask": mask,
                           "numbers": numbers})
        elif words[0] == "VIA":
            shapes.append({"layer": None, "options": [], "kind": "VIA", "mask": None, "numbers": []})
        elif words[0] == "CLASS" and owner != "OBS":
            pass
        else:
            reader.fail(" ".join(words))
    reader.take()
    return shapes


# ============================================================================
# Pin notches
# ============================================================================

def box_of(shape):
    x0, y0, x1, y1 = shape["numbers"]
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def notches_of(macro, layers):
    width, height = macro["size"]
    notches = {}
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            raise AbstractError(f"pin {name} has no shape")
        for shape in pin["shapes"]:
            if pin["use"] in SUPPLY_USES:
                if shape["layer"] not in STRAP_LAYERS:
                    raise AbstractError(f"supply pin {name} has a {shape['kind']} on {shape['layer']}, "
                                        f"which the obstructions would cover")
                continue
            if shape["kind"] != "RECT":
                raise AbstractError(f"signal pin {name} has a {shape['kind']}, only RECT is handled")
            layer = shape["layer"]
            if layer not in PIN_LAYERS:
                raise AbstractError(f"signal pin {name} is on {layer}, only {' and '.join(PIN_LAYERS)} are handled")
            pitch = layers[layer]["pitch"]
            if not pitch:
                raise AbstractError(f"layer {layer} has no PITCH in the technology LEF")
            reach = NOTCH_PITCHES * pitch
            x0, y0, x1, y1 = box_of(shape)
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                raise AbstractError(f"pin {name} on {layer} reaches outside the block")
            sides = [side for side, touches in (("west", x0 == 0), ("east", x1 == width),
                                                ("south", y0 == 0), ("north", y1 == height)) if touches]
            if len(sides) != 1:
                raise AbstractError(f"pin {name} on {layer} at ({micron_text(x0)}, {micron_text(y0)}) "
                                    f"touches {len(sides) or 'no'} die edges, one is handled")
            side = sides[0]
            if side == "west":
                notch = (0, y0 - reach, x1 + reach, y1 + reach)
            elif side == "east":
                notch = (x0 - reach, y0 - reach, width, y1 + reach)
            elif side == "south":
                notch = (x0 - reach, 0, x1 + reach, y1 + reach)
            else:
                notch = (x0 - reach, y0 - reach, x1 + reach, height)
            if notch[0] < 0 or notch[1] < 0 or notch[2] > width or notch[3] > height:
                raise AbstractError(f"the notch of pin {name} on {layer} leaves the block")
            notches.setdefault(layer, []).append({"pin": name, "side": side, "box": notch})
    return notches


# ============================================================================
# Die minus notches
# ============================================================================

def depth_of(notch, width, height):
    x0, y0, x1, y1 = notch["box"]
    return {"west": x1, "east": width - x0, "south": y1, "north": height - y0}[notch["side"]]


def cover_layer(size, notches):
    width, height = size
    if not notches:
        return [(0, 0, width, height)]

    depth = {side: max((depth_of(notch, width, height) for notch in notches if notch["side"] == side),
                       default=0)
             for side in ("west", "east", "south", "north")}
    if depth["west"] + depth["east"] >= width or depth["south"] + depth["north"] >= height:
        raise AbstractError("the notches of opposite edges meet")

    # The west and east strips run the full height and take the corners,
    # so the south and north strips stop at their inner edges.
    strips = {"west":  (0, 0, depth["west"], height),
              "east":  (width - depth["east"], 0, width, height),
              "south": (depth["west"], 0, width - depth["east"], depth["south"]),
              "north": (depth["west"], height - depth["north"], width - depth["east"], height)}
    boxes = [(depth["west"], depth["south"], width - depth["east"], height - depth["north"])]

    for side, strip in strips.items():
        if not depth[side]:
            continue
        along = 1 if side in ("west", "east") else 0
        cuts = sorted((notch for notch in notches if notch["side"] == side), key=lambda notch: notch["box"][along])
        for notch in cuts:
            box = notch["box"]
            if box[along] < strip[along] or box[along + 2] > strip[along + 2]:
                raise AbstractError(f"the notch of pin {notch['pin']} reaches the corner strip")
        for earlier, later in zip(cuts, cuts[1:]):
            if later["box"][along] <= earlier["box"][along + 2]:
                raise AbstractError(f"the notches of pins {earlier['pin']} and {later['pin']} overlap")

        # Pieces between notches, then the rest of the strip behind a
        # notch that is shallower than the strip.
        cursor = strip[along]
        for notch in cuts + [None]:
            end = notch["box"][along] if notch else strip[along + 2]
            if end > cursor:
                boxes.append(span_box(strip, along, cursor, end))
            if notch:
                cursor = notch["box"][along + 2]
                rest = strip_rest(strip, side, notch["box"])
                if rest:
                    boxes.append(rest)

    check_cover(size, boxes, [notch["box"] for notch in notches])
    return boxes


def span_box(strip, along, low, high):
    if along == 1:
        return (strip[0], low, strip[2], high)
    return (low, strip[1], high, strip[3])


def strip_rest(strip, side, notch):
    x0, y0, x1, y1 = notch
    rest = {"west":  (x1, y0, strip[2], y1),
            "east":  (strip[0], y0, x0, y1),
            "south": (x0, y1, x1, strip[3]),
            "north": (x0, strip[1], x1, y0)}[side]
    return rest if rest[0] < rest[2] and rest[1] < rest[3] else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_cover(size, boxes, holes):
    # Disjoint pieces and notches that add up to the die tile it exactly.
    pieces = boxes + holes
    for index, box in enumerate(pieces):
        if box[0] >= box[2] or box[1] >= box[3]:
            raise AbstractError(f"empty rectangle {box} in the cover")
        if box[0] < 0 or box[1] < 0 or box[2] > size[0] or box[3] > size[1]:
            raise AbstractError(f"rectangle {box} of the cover leaves the block")
        for other in pieces[index + 1:]:
            if overlap(box, other):
                raise AbstractError(f"rectangles {box} and {other} of the cover overlap")
    if sum(area(box) for box in pieces) != size[0] * size[1]:
        raise AbstractError("the cover and the notches do not tile the block")


# ============================================================================
# Writing
# ============================================================================

def rect_line(box, mask=None):
    mask_text = f"MASK {mask} " if mask else ""
    return f"     RECT  {mask_text}{' '.join(micron_text(value) for value in box)} ;"


def obs_text(macro, notches):
    lines = ["  OBS"]
    counts = {}
    for layer in BLOCKED_LAYERS:
        try:
            boxes = cover_layer(macro["size"], notches.get(layer, []))
        except AbstractError as error:
            raise AbstractError(f"{layer}: {error}")
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(box) for box in boxes)
        counts[layer] = len(boxes)

    for layer in STRAP_LAYERS:
        shapes = [shape for shape in macro["obs"] if shape["layer"] == layer]
        if not shapes:
            raise AbstractError(f"the raw abstract has no OBS on {layer}")
        for shape in shapes:
            if shape["kind"] != "RECT" or shape["options"]:
                raise AbstractError(f"OBS on {layer} holds a {shape['kind']} {' '.join(shape['options'])}, "
                                    f"only plain RECT is copied")
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(box_of(shape), shape["mask"]) for shape in shapes)
        counts[layer] = len(shapes)
    lines.append("  END")
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description="Rewrite the OBS of a block LEF as whole-block obstructions")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layers = read_tech(args.tech)
        block = read_block(args.lef)
        macro = block["macro"]
        used = set(BLOCKED_LAYERS + STRAP_LAYERS)
        used.update(shape["layer"] for pin in macro["pins"].values() for shape in pin["shapes"] if shape["layer"])
        used.update(shape["layer"] for shape in macro["obs"] or [] if shape["layer"])
        missing = sorted(layer for layer in used if layer not in layers)
        if missing:
            raise AbstractError(f"{args.tech} lacks the layers {', '.join(missing)}")
        not_routing = [layer for layer in BLOCKED_LAYERS + STRAP_LAYERS if layers[layer]["type"] != "ROUTING"]
        if not_routing:
            raise AbstractError(f"{args.tech} has no ROUTING layers {', '.join(not_routing)}")
        if macro["obs"] is None:
            raise AbstractError(f"{args.lef}: MACRO {macro['name']} has no OBS")

        notches = notches_of(macro, layers)
        new_obs, counts = obs_text(macro, notches)
        raw_lines = block["text"].splitlines()
        first, last = macro["obs_lines"]
        ending = "\n" if block["text"].endswith("\n") else ""
        text = "\n".join(raw_lines[:first] + new_obs + raw_lines[last + 1:]) + ending
        with open(args.out, "w") as handle:
            handle.write(text)
    except AbstractError as error:
        print(f"abstract_lef: FAIL, {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"abstract_lef: FAIL, cannot write {args.out}: {error.strerror}", file=sys.stderr)
        return 1

    per_layer = ", ".join(f"{layer} {count}" for layer, count in counts.items())
    print(f"abstract_lef: {macro['name']} OBS rectangles {per_layer}; {sum(counts.values())} in all, "
          f"{len(text.encode())} bytes in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
