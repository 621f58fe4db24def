#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_classes.py
# Failing setup endpoints sorted by path class
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bus_plan import InputError, pattern_regex, plain, read_plan  # noqa: E402

# ============================================================================
# Classes
# ============================================================================

# The loops close inside one unit copy: a macro read, its logic and the
# write back, or the registers that feed them.
LOOPS = [
    ("tracker meta loop", re.compile(r"^u_trk[01]$")),
    ("shadow tag and LRU loop", re.compile(r"^u_shd[01]$")),
    ("histogram loop", re.compile(r"^gen_hist\[\d\]\.u_hist$")),
]

# The grant's round trip, both legs, between the tracker banks and the
# demotion unit, or the grant unit that release 1.3 moved next to them.
GRANT_UNITS = (re.compile(r"^u_trk[01]$"), re.compile(r"^u_(dem|grant)$"))

VT_OF = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def owner(pin):
    # Instance of a start or end pin, with the unit copy it belongs to:
    # u_trk0 for u_trk0.u_meta_ram.u_macro, gen_hist[3].u_hist for the
    # histogram banks, and None for a port.
    if "/" not in pin:
        return None, None
    instance = plain(pin.rsplit("/", 1)[0])
    parts = instance.split(".")
    if parts[0].startswith("gen_hist") and len(parts) > 1:
        return instance, ".".join(parts[:2])
    return instance, parts[0] if len(parts) > 1 else "top"


def classify(check, buses):
    start_pin, end_pin = check["startpoint"], check["endpoint"]
    start, start_unit = owner(start_pin)
    end, end_unit = owner(end_pin)

    if check["source_clock"] != check["target_clock"] or start_pin.startswith("rst_"):
        return "crossing bounds"
    if start is None or end is None:
        return "port paths"
    for name, pattern in LOOPS:
        if start_unit == end_unit and pattern.match(start_unit):
            return name
    trk, dem = GRANT_UNITS
    if (trk.match(start_unit) and dem.match(end_unit)) or (dem.match(start_unit) and trk.match(end_unit)):
        return "demotion grant"
    for bus in buses:
        if start_unit == end_unit:
            break
        if bus["driving_re"].match(start) and bus["receiving_re"].match(end):
            return "bus: " + bus["name"]
    return "others"


# ============================================================================
# Paths
# ============================================================================

def read_checks(path):
    if not os.path.isfile(path):
        raise InputError(f"paths {path} not found")
    text = open(path).read()
    if "{" not in text:
        raise InputError(f"{path} holds no path report")
    try:
        report = json.loads(text[text.index("{"):])
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    if "checks" not in report:
        raise InputError(f"{path} has no checks list")
    return report["checks"]


def delay_split(check):
    # Each point of the data path is a pin. A step into an output pin of the
    # same instance is a cell arc (the macro's own when the cell is an SRAM),
    # any other step is wire.
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    split = {"macro": 0.0, "cell": 0.0, "wire": 0.0}
    previous = None
    for point in points:
        if previous is None:
            delay = point["arrival"] - launch
            kind = "macro" if point["cell"].startswith("fake") else "cell"
        else:
            delay = point["arrival"] - previous["arrival"]
            same = point["instance"] and point["instance"] == previous["instance"]
            if same:
                kind = "macro" if point["cell"].startswith("fake") else "cell"
            else:
                kind = "wire"
        split[kind] += delay
        previous = point
    capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
    split["launch clock"] = launch
    split["capture clock"] = capture
    return {key: value * 1e12 for key, value in split.items()}


def vt_of(cell):
    for suffix, flavour in VT_OF:
        if cell.endswith(suffix):
            return flavour
    return None


def path_cells(check):
    cells = {}
    for point in check["source_path"]:
        if point["instance"] and not point["cell"].startswith("fake"):
            cells[point["instance"]] = point["cell"]
    return cells


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        buses, _ = read_plan(args.plan)
        checks = read_checks(args.paths)
    except InputError as error:
        print(f"timing_classes: FAIL, {error}")
        return 1
    for bus in buses:
        bus["driving_re"] = pattern_regex(bus["driving"])
        bus["receiving_re"] = pattern_regex(bus["receiving"])

    order = [name for name, _ in LOOPS] + ["demotion grant"] + \
        ["bus: " + bus["name"] for bus in buses] + ["port paths", "crossing bounds", "others"]
    classes = {name: {"endpoints": 0, "worst": None, "cells": {}} for name in order}
    for check in checks:
        if check.get("path_type") != "max" or "slack" not in check:
            print(f"timing_classes: FAIL, unreadable check {check.get('endpoint')}")
            return 1
        if check["slack"] >= 0:
            continue
        entry = classes[classify(check, buses)]
        entry["endpoints"] += 1
        entry["cells"].update(path_cells(check))
        if entry["worst"] is None or check["slack"] < entry["worst"]["slack"]:
            entry["worst"] = check

    lines = [args.title, "",
             f"{'class':34s} {'ends':>6s} {'worst ps':>9s} {'LVT':>6s} {'RVT':>6s} {'SLVT':>6s}"
             f" {'macro':>6s} {'cell':>6s} {'wire':>6s} {'launch':>7s} {'capture':>7s}  worst path"]
    total = 0
    for name in order:
        entry = classes[name]
        if entry["endpoints"] == 0:
            lines.append(f"{name:34s} {0:6d} {'-':>9s}")
            continue
        total += entry["endpoints"]
        flavours = Counter(vt_of(cell) for cell in entry["cells"].values())
        unknown = flavours.pop(None, 0)
        if unknown:
            print(f"timing_classes: FAIL, {unknown} cells of class '{name}' have no Vt suffix")
            return 1
        worst = entry["worst"]
        split = delay_split(worst)
        lines.append(
            f"{name:34s} {entry['endpoints']:6d} {worst['slack'] * 1e12:9.1f}"
            f" {flavours['LVT']:6d} {flavours['RVT']:6d} {flavours['SLVT']:6d}"
            f" {split['macro']:6.0f} {split['cell']:6.0f} {split['wire']:6.0f}"
            f" {split['launch clock']:7.0f} {split['capture clock']:7.0f}"
            f"  {plain(worst['startpoint'])} -> {plain(worst['endpoint'])}")
    failing = sum(1 for check in checks if check["slack"] < 0)
    if total != failing:
        print(f"timing_classes: FAIL, {failing} failing endpoints but {total} classified")
        return 1
    lines += ["", f"failing endpoints {failing}"]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"timing_classes: table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
