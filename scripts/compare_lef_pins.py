#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef_pins.py
# Pins of two block abstracts compared shape by shape
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"{path}: {error}")
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise LefError(f"{path}: macro {name} has no size")

    # Each pin is its direction, use and every layer shape, in file order.
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{path}: pin {pin} has a shape before any layer")
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
        fields = dict(re.findall(r"^\s*(DIRECTION|USE|SHAPE)\s+(\S+)\s*;", pin_body, re.M))
        if not shapes:
            raise LefError(f"{path}: pin {pin} has no shape")
        pins[pin] = (fields.get("DIRECTION"), fields.get("USE"), sorted(shapes))
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    return name, (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two block abstracts.")
    parser.add_argument("reference", help="the earlier release's LEF")
    parser.add_argument("candidate", help="the new LEF")
    args = parser.parse_args()

    try:
        ref_name, ref_size, ref_pins = read_pins(args.reference)
        new_name, new_size, new_pins = read_pins(args.candidate)
    except LefError as error:
        print(f"compare_lef_pins: cannot run: {error}")
        print("CHECK FAIL")
        return 2

    failures = []
    if ref_name != new_name:
        failures.append(f"macro {new_name} against {ref_name}")
    if ref_size != new_size:
        failures.append(f"size {new_size} against {ref_size}")
    for pin in sorted(set(ref_pins) | set(new_pins)):
        if pin not in new_pins:
            failures.append(f"pin {pin} is missing")
        elif pin not in ref_pins:
            failures.append(f"pin {pin} is new")
        elif ref_pins[pin] != new_pins[pin]:
            failures.append(f"pin {pin} differs")

    shapes = sum(len(pin[2]) for pin in ref_pins.values())
    print(f"{len(ref_pins)} pins with {shapes} shapes in {args.reference}, {len(new_pins)} in {args.candidate}")
    for failure in failures[:20]:
        print(f"fail: {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
