#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py
# Spare cells and revision ties through every stage
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

STAGES = ["place", "cts", "route", "eco/func", "eco/shift", "recover", "final"]

SPARE_NAME   = re.compile(r"^spare_g(\d{3})_([a-z][a-z0-9]*)_([1-9]\d*)$")
TIE_NET      = re.compile(r"^spare_g\d{3}_low$")
GROUP_NAME   = re.compile(r"^spare_g\d{3}$")
REVISION     = re.compile(r"^u_regs[./]u_metal_rev[./]")
SPARE_VT     = "_ASAP7_75t_L"
TIE_MASTER   = "TIELOx1_ASAP7_75t_L"
FLOP_MASTER  = "SDFHx1_ASAP7_75t_L"
FLOP_TIED    = ("CLK", "SE", "SI")
NOT_LOGIC    = ("FILLER", "DECAP", "TAPCELL")

# Revision field ID[3:0], one TIEHIx1 and one TIELOx1 a bit
REVISION_TIES = {"TIEHIx1": 4, "TIELOx1": 4}

GROUP_HEADER  = ["group", "kind", "region", "x_um", "y_um", "cells", "buffers"]
AREA_HEADER   = ["area", "kind", "x0_um", "y0_um", "x1_um", "y1_um"]
REGION_HEADER = ["region", "x0_um", "y0_um", "x1_um", "y1_um"]
GROUP_KINDS   = {"grid", "channel", "region"}
AREA_KINDS    = {"channel", "band", "strip"}
REGIONS       = ("regs", "grant")

REGION_GROUPS_MIN = 2
REACH_UM_MAX      = 40.0
SHARE_PERCENT_MAX = 2

# Least repeater pitch, Otsego-TPE bus plan, section 2
PLAN_SECTION = "2"
PITCH_TABLE  = "Repeater pitch at SS"
PITCH_LAYER  = "M5"

# A group's listed centre may lie this far outside its cells' bounding box,
# for the rounding of the table.
CENTRE_SLACK_UM = 0.01

SHOWN_FAULTS = 3


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "inputs": [], "outputs": []}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin["name"]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            if pin["direction"] == "INPUT":
                                macro["inputs"].append(pin["name"])
                            elif pin["direction"] == "OUTPUT":
                                macro["outputs"].append(pin["name"])
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1].rstrip(";")
                    elif key == "USE":
                        pin["use"] = words[1].rstrip(";")
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise InputError("the LEF files hold no cell")
    return masters


def is_standard_cell(masters, master):
    if master not in masters:
        raise InputError(f"no LEF view of {master}")
    return masters[master]["class"].startswith("CORE")


def is_logic_master(master):
    return not master.startswith(NOT_LOGIC)


# ============================================================================
# DEF
# ============================================================================

def def_statements(handle, section):
    # Statements of a DEF section, '-' to ';', each as one string.
    parts = []
    for line in handle:
        if not parts:
            stripped = line.lstrip()
            if stripped.startswith("END "):
                if stripped.split()[1] != section:
                    raise InputError(f"{section} section closed by {stripped.strip()}")
                return
            if not stripped.strip():
                continue
            if not stripped.startswith("- "):
                raise InputError(f"unparsed {section} line: {line.strip()[:80]}")
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(parts) if len(parts) > 1 else parts[0]
            parts = []
    raise InputError(f"{section} section has no END")


def parse_component(text):
    words = text.split()
    if len(words) < 3:
        raise InputError(f"unparsed component: {text.strip()[:80]}")
    name, master = words[1], words[2]
    for status in ("FIXED", "PLACED", "COVER", "FIRM"):
        if status in words:
            at = words.index(status)
            if words[at - 1] != "+" or words[at + 1] != "(" or words[at + 4] != ")":
                raise InputError(f"unparsed placement of {name}")
            return name, (master, status, int(words[at + 2]), int(words[at + 3]), words[at + 5])
    return name, (master, "UNPLACED", None, None, None)


def read_def(path, keep=None, nets_of=None):
    # The components for which keep(name) holds (all without keep), and with
    # nets_of the connections of the nets for which nets_of(name, pins) holds.
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    design = {"path": path, "units": None, "components": {}, "count": 0, "nets": {}, "net_count": 0}
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                components = design["components"]
                count = 0
                for text in def_statements(handle, "COMPONENTS"):
                    count += 1
                    if keep is not None:
                        name = text.split(None, 2)[1]
                        if not keep(name):
                            continue
                    name, entry = parse_component(text)
                    if name in components:
                        raise InputError(f"{path}: component {name} appears twice")
                    components[name] = entry
                if count != declared:
                    raise InputError(f"{path}: {count} components, the header declares {declared}")
                design["count"] = count
                sections.add("COMPONENTS")
                if nets_of is None:
                    break
            elif line.startswith("NETS ") and nets_of is not None:
                declared = int(line.split()[1])
                design["net_count"] = read_nets(handle, design["nets"], nets_of)
                if design["net_count"] != declared:
                    raise InputError(f"{path}: {design['net_count']} nets, the header declares {declared}")
                sections.add("NETS")
                break
    if design["units"] is None:
        raise InputError(f"{path} gives no distance units")
    wanted = ["COMPONENTS"] + (["NETS"] if nets_of is not None else [])
    for section in wanted:
        if section not in sections:
            raise InputError(f"{path} has no {section} section")
    return design


def read_nets(handle, nets, nets_of):
    # Connections come first and end at the first '+' or ';'. The wiring
    # after a '+' is skipped line by line to its closing ';'.
    count = 0
    name = None
    pins = None
    state = None
    for line in handle:
        if state == "wire":
            if line.rstrip().endswith(";"):
                if nets_of(name, pins):
                    nets[name] = pins
                state = None
            continue
        words = line.split()
        if state is None:
            if not words:
                continue
            if words[0] == "END":
                if words[1:] != ["NETS"]:
                    raise InputError(f"NETS section closed by {line.strip()}")
                return count
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"unparsed NETS line: {line.strip()[:80]}")
            name = words[1]
            pins = []
            count += 1
            state = "pins"
            index = 2
        else:
            index = 0
        size = len(words)
        while index < size:
            word = words[index]
            if word == "(":
                if index + 3 >= size:
                    raise InputError(f"net {name}: connection split over lines")
                pins.append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            elif word == ";":
                if nets_of(name, pins):
                    nets[name] = pins
                state = None
                break
            elif word == "+":
                state = "wire"
                if words[-1] == ";":
                    if nets_of(name, pins):
                        nets[name] = pins
                    state = None
                break
            else:
                raise InputError(f"net {name}: unparsed word '{word}'")
    raise InputError("NETS section has no END")


def in_um(design, value):
    return value / design["units"]


def cell_box(design, masters, entry):
    master, _, x, y, orient = entry
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = in_um(design, x)
    y0 = in_um(design, y)
    return x0, y0, x0 + width, y0 + height


# ============================================================================
# Tables
# ============================================================================

def read_table(path, header):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not '{' '.join(header)}'")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append((f"{path}:{number}", fields))
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def number(where, text, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_groups(path):
    groups = {}
    for where, (group, kind, region, x, y, cells, buffers) in read_table(path, GROUP_HEADER):
        if not GROUP_NAME.match(group):
            raise InputError(f"{where}: group name '{group}'")
        if group in groups:
            raise InputError(f"{where}: group {group} listed twice")
        if kind not in GROUP_KINDS:
            raise InputError(f"{where}: group kind '{kind}'")
        if (kind == "region") != (region != "-"):
            raise InputError(f"{where}: a {kind} group with region '{region}'")
        groups[group] = {
            "kind": kind,
            "region": region,
            "x": number(where, x),
            "y": number(where, y),
            "cells": number(where, cells, int),
            "buffers": number(where, buffers, int),
        }
    return groups


def read_boxes(path, header, kinds=None):
    boxes = {}
    for where, fields in read_table(path, header):
        name = fields[0]
        if name in boxes:
            raise InputError(f"{where}: {name} listed twice")
        kind = None
        if kinds is not None:
            kind = fields[1]
            if kind not in kinds:
                raise InputError(f"{where}: kind '{kind}'")
        x0, y0, x1, y1 = (number(where, text) for text in fields[-4:])
        if x1 <= x0 or y1 <= y0:
            raise InputError(f"{where}: empty box")
        boxes[name] = {"kind": kind, "box": (x0, y0, x1, y1)}
    return boxes


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


# ============================================================================
# Bus plan
# ============================================================================

def read_pitch(path):
    if not os.path.isfile(path):
        raise InputError(f"bus plan {path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Section headings are a title line over a rule of '=' of its length
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"=+", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index].rstrip())]
    start = next((index for index in headings if re.match(rf"{PLAN_SECTION}\.\s", lines[index])), None)
    if start is None:
        raise InputError(f"bus plan has no section {PLAN_SECTION}")
    end = next((index for index in headings if index > start), len(lines))

    caption = next((index for index in range(start, end) if lines[index].strip() == f".. table:: {PITCH_TABLE}"), None)
    if caption is None:
        raise InputError(f"bus plan section {PLAN_SECTION} has no table '{PITCH_TABLE}'")

    rules = []
    rows = []
    for line in lines[caption + 1:end]:
        if not line.strip():
            if len(rules) >= 3:
                break
            continue
        if re.fullmatch(r"\s*=[= ]*", line):
            rules.append(line)
        elif len(rules) == 1:
            rows.insert(0, line)
        elif len(rules) == 2:
            rows.append(line)
    if len(rules) < 3 or not rows:
        raise InputError(f"table '{PITCH_TABLE}' is not a simple table")
    spans = [match.span() for match in re.finditer(r"=+", rules[0])]

    def cells(row):
        return [row[begin:(spans[k + 1][0] if k + 1 < len(spans) else len(row))].strip()
                for k, (begin, _) in enumerate(spans)]

    header = cells(rows[0])
    column = next((k for k, text in enumerate(header) if text == "Pitch (um)"), None)
    if column is None:
        raise InputError(f"table '{PITCH_TABLE}' has no column 'Pitch (um)'")
    for row in rows[1:]:
        values = cells(row)
        if values[0] == PITCH_LAYER:
            return number(f"table '{PITCH_TABLE}', row {PITCH_LAYER}", values[column])
    raise InputError(f"table '{PITCH_TABLE}' has no row {PITCH_LAYER}")


# ============================================================================
# Spare cells
# ============================================================================

def spare_group(name):
    match = SPARE_NAME.match(name)
    return f"spare_g{match.group(1)}" if match else None


def is_spare_like(name):
    return name.startswith("spare_")


def is_revision(name, master):
    return bool(REVISION.match(name.replace("\\", ""))) and master.startswith(tuple(REVISION_TIES))


def kind_fits(kind, master):
    if kind == "tie":
        return master == TIE_MASTER
    if kind == "dff":
        return master == FLOP_MASTER
    letters = re.match(r"[a-z]+", kind).group(0).upper()
    return master.startswith(letters) and not master.startswith(("TIE", "SDF"))


def watched(design):
    spares = {name: entry for name, entry in design["components"].items() if is_spare_like(name)}
    revision = {name: entry for name, entry in design["components"].items() if is_revision(name, entry[0])}
    return spares, revision


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, item, name, passed, text):
        verdict = "PASS" if passed else "FAIL"
        self.failed += not passed
        print(f"{verdict} {item} {name}: {text}")

    def faults(self, item, name, faults, text):
        if faults:
            shown = "; ".join(faults[:SHOWN_FAULTS])
            more = f" and {len(faults) - SHOWN_FAULTS} more" if len(faults) > SHOWN_FAULTS else ""
            count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
            self.line(item, name, False, f"{count}, {shown}{more}")
        else:
            self.line(item, name, True, text)


def check_cells(report, reference):
    # Names, masters and ties of the spare stage's spares
    spares, _ = watched(reference)
    faults = []
    members = defaultdict(list)
    for name, (master, *_) in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name} is not named spare_gNNN_KIND_K")
            continue
        kind = match.group(2)
        members[spare_group(name)].append(name)
        if not master.endswith(SPARE_VT):
            faults.append(f"{name} is {master}, not LVT")
        if not kind_fits(kind, master):
            faults.append(f"{name} of kind {kind} is {master}")
    for group, names in sorted(members.items()):
        ties = [name for name in names if SPARE_NAME.match(name).group(2) == "tie"]
        if len(ties) != 1:
            faults.append(f"{group} has {len(ties)} tie cells")
    report.faults(0, "cells", faults, f"{len(spares)} spares in {len(members)} groups, LVT, one {TIE_MASTER} a group")
    return members


def check_groups(report, reference, masters, groups, members):
    faults = []
    for group in sorted(set(groups) - set(members)):
        faults.append(f"{group} is listed but has no spare in the spare stage")
    for group in sorted(set(members) - set(groups)):
        faults.append(f"{group} has spares but is not listed")
    for group in sorted(set(groups) & set(members)):
        row = groups[group]
        entries = [reference["components"][name] for name in members[group]]
        buffers = sum(entry[0].startswith("BUF") for entry in entries)
        if row["cells"] != len(entries):
            faults.append(f"{group} lists {row['cells']} cells, holds {len(entries)}")
        if row["buffers"] != buffers:
            faults.append(f"{group} lists {row['buffers']} buffers, holds {buffers}")
        if any(entry[2] is None for entry in entries):
            faults.append(f"{group} has an unplaced cell")
            continue
        boxes = [cell_box(reference, masters, entry) for entry in entries]
        x0 = min(box[0] for box in boxes) - CENTRE_SLACK_UM
        y0 = min(box[1] for box in boxes) - CENTRE_SLACK_UM
        x1 = max(box[2] for box in boxes) + CENTRE_SLACK_UM
        y1 = max(box[3] for box in boxes) + CENTRE_SLACK_UM
        if not inside((x0, y0, x1, y1), row["x"], row["y"]):
            faults.append(f"{group} centre ( {row['x']:.3f} {row['y']:.3f} ) lies outside its cells")
    report.faults(0, "groups", faults, f"{len(groups)} groups of the table agree with the spare stage's cells")


def check_reference(report, reference):
    spares, revision = watched(reference)
    faults = [f"{name} is {entry[1]}" for name, entry in sorted(spares.items()) if entry[1] != "FIXED"]
    faults += [f"{name} is {entry[1]}" for name, entry in sorted(revision.items()) if entry[1] != "FIXED"]
    if not spares:
        faults.append("no spare cell")
    for prefix, wanted in REVISION_TIES.items():
        found = sum(entry[0].startswith(prefix) for entry in revision.values())
        if found != wanted:
            faults.append(f"{found} revision cells of {prefix}, not {wanted}")
    report.faults(1, "spares", faults, f"{len(spares)} spares and {len(revision)} revision ties FIXED in the spare stage")


def compare_stage(report, stage, reference, design):
    ref_spares, ref_revision = watched(reference)
    spares, revision = watched(design)
    faults = []
    for name in sorted(set(ref_spares) - set(spares)):
        faults.append(f"{name} is missing")
    for name in sorted(set(spares) - set(ref_spares)):
        faults.append(f"{name} is added")
    for name in sorted(set(ref_revision) - set(revision)):
        faults.append(f"revision cell {name} is missing")
    ref_units = reference["units"]
    units = design["units"]
    for table, ref_table in ((spares, ref_spares), (revision, ref_revision)):
        for name in sorted(set(table) & set(ref_table)):
            master, status, x, y, orient = table[name]
            ref_master, ref_status, ref_x, ref_y, ref_orient = ref_table[name]
            if master != ref_master:
                faults.append(f"{name} is {master}, was {ref_master}")
            if status != "FIXED" or status != ref_status:
                faults.append(f"{name} is {status}, was {ref_status}")
            elif x * ref_units != ref_x * units or y * ref_units != ref_y * units or orient != ref_orient:
                faults.append(f"{name} at ( {x / units:.3f} {y / units:.3f} ) {orient}, "
                              f"was ( {ref_x / ref_units:.3f} {ref_y / ref_units:.3f} ) {ref_orient}")
    report.faults(1, stage, faults, f"{len(spares)} spares and {len(revision)} revision ties as in the spare stage")


def check_ties(report, final, masters):
    spares, _ = watched(final)
    nets = final["nets"]
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                net_of[(inst, pin)] = net

    faults = [] if spares else ["no spare cell"]
    inputs = 0
    for name, (master, *_) in sorted(spares.items()):
        group = spare_group(name)
        if group is None:
            faults.append(f"{name} is not named spare_gNNN_KIND_K")
            continue
        tie_net = f"{group}_low"
        if master == TIE_MASTER:
            output = masters[master]["outputs"][0]
            if net_of.get((name, output)) != tie_net:
                faults.append(f"{name} {output} drives {net_of.get((name, output), 'no net')}, not {tie_net}")
            continue
        for pin in masters[master]["inputs"]:
            inputs += 1
            net = net_of.get((name, pin))
            if net != tie_net:
                faults.append(f"{name} {pin} on {net or 'no net'}, not {tie_net}")

    # Readers of each tie net other than its own group's spares
    groups = {spare_group(name) for name in spares} - {None}
    for group in sorted(groups):
        tie_net = f"{group}_low"
        if tie_net not in nets:
            faults.append(f"no net {tie_net}")
            continue
        for inst, pin in nets[tie_net]:
            if inst not in spares or spare_group(inst) != group:
                faults.append(f"{tie_net} reaches {inst} {pin}")
    report.faults(2, "ties", faults, f"{inputs} inputs of {len(spares)} spares in {len(groups)} groups "
                                     f"on their own tie nets, read by no other cell")

    faults = [] if spares else ["no spare cell"]
    outputs = 0
    for name, (master, *_) in sorted(spares.items()):
        if master == TIE_MASTER:
            continue
        for pin in masters[master]["outputs"]:
            outputs += 1
            net = net_of.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                others = [f"{inst} {other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                faults.append(f"{name} {pin} drives {others[0]} on {net}")
    report.faults(2, "outputs", faults, f"{outputs} spare outputs drive nothing")

    faults = []
    flops = [name for name, entry in sorted(spares.items()) if entry[0] == FLOP_MASTER]
    for name in flops:
        tie_net = f"{spare_group(name)}_low"
        for pin in FLOP_TIED:
            net = net_of.get((name, pin))
            if net != tie_net:
                faults.append(f"{name} {pin} on {net or 'no net'}")
        for pin in masters[FLOP_MASTER]["outputs"]:
            net = net_of.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                faults.append(f"{name} {pin} on {net} with {len(nets[net]) - 1} more pins")
    if not flops:
        faults.append("no spare flip-flop")
    report.faults(2, "flops", faults, f"{len(flops)} spare flip-flops off the clock and scan nets, "
                                      f"{', '.join(FLOP_TIED)} tied, QN open")


def check_regions(report, groups, regions):
    for name in sorted(set(REGIONS) | set(regions)):
        if name not in regions:
            report.line(3, name, False, "region missing from the region table")
            continue
        box = regions[name]["box"]
        placed = [group for group, row in groups.items() if row["kind"] == "region" and row["region"] == name]
        within = [group for group in placed if inside(box, groups[group]["x"], groups[group]["y"])]
        text = f"{len(within)} of its {len(placed)} region groups inside, at least {REGION_GROUPS_MIN}"
        report.line(3, name, len(within) >= REGION_GROUPS_MIN, text)
    strays = sorted(row["region"] for row in groups.values() if row["kind"] == "region" and row["region"] not in regions)
    if strays:
        report.line(3, "groups", False, f"region groups serve {', '.join(sorted(set(strays)))}, not in the region table")


def check_reach(report, final, masters, groups):
    centres = [(row["x"], row["y"], group) for group, row in groups.items()]
    bucket = REACH_UM_MAX
    grid = defaultdict(list)
    for centre in centres:
        grid[(int(centre[0] // bucket), int(centre[1] // bucket))].append(centre)
    columns = (min(key[0] for key in grid), max(key[0] for key in grid))
    rows = (min(key[1] for key in grid), max(key[1] for key in grid))

    worst = (-1.0, None, None)
    cells = 0
    for name, entry in final["components"].items():
        master = entry[0]
        if is_spare_like(name) or not is_logic_master(master) or not is_standard_cell(masters, master):
            continue
        if entry[2] is None:
            raise InputError(f"logic cell {name} is not placed")
        cells += 1
        x0, y0, x1, y1 = cell_box(final, masters, entry)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        column = int(x // bucket)
        row = int(y // bucket)

        # Search rings of buckets outwards; a centre beyond ring r lies at
        # least r buckets away.
        best = (math.inf, None)
        ring = 0
        reach = max(abs(column - columns[0]), abs(column - columns[1]), abs(row - rows[0]), abs(row - rows[1]))
        while ring <= reach:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for cx, cy, group in grid.get((i, j), ()):
                        distance = math.hypot(cx - x, cy - y)
                        if distance < best[0]:
                            best = (distance, group)
            if best[0] <= ring * bucket:
                break
            ring += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    if cells == 0:
        raise InputError("the final DEF has no logic cell")
    distance, name, group = worst
    report.line(4, "reach", distance <= REACH_UM_MAX,
                f"{distance:.2f} um from {name} to {group}, at most {REACH_UM_MAX:.0f} um, over {cells} logic cells")


def check_gaps(report, groups, areas, pitch):
    for name, area in sorted(areas.items()):
        x0, y0, x1, y1 = area["box"]
        along_x = (x1 - x0) >= (y1 - y0)
        start, end = (x0, x1) if along_x else (y0, y1)
        stops = sorted(row["x"] if along_x else row["y"] for row in groups.values()
                       if row["buffers"] > 0 and inside(area["box"], row["x"], row["y"]))
        edges = [start] + stops + [end]
        gap = max(b - a for a, b in zip(edges, edges[1:]))
        text = (f"{area['kind']} of {end - start:.1f} um along {'x' if along_x else 'y'}, "
                f"{len(stops)} buffer groups, largest gap {gap:.1f} um, less than the {pitch:g} um repeater pitch")
        report.line(5, name, gap < pitch, text)


def check_share(report, final, masters):
    spares, _ = watched(final)
    placed = 0
    for name, entry in final["components"].items():
        if is_logic_master(entry[0]) and is_standard_cell(masters, entry[0]):
            placed += 1
    groups = {spare_group(name) for name in spares} - {None}
    share = 100.0 * len(spares) / placed if placed else math.inf
    passed = bool(spares) and len(spares) * 100 <= SHARE_PERCENT_MAX * placed
    report.line(6, "share", passed, f"{len(spares)} spares of {placed} placed cells, {share:.3f}%, "
                                    f"at most {SHARE_PERCENT_MAX}%, {len(groups)} groups")


# ============================================================================
# Main
# ============================================================================

def guarded(report, item, name, step, *args):
    try:
        return step(report, *args)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        report.line(item, name, False, f"cannot run: {error}")
        return None


def load(loader, *args):
    try:
        return loader(*args), None
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        return None, str(error)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells and revision ties of every stage.")
    parser.add_argument("--build", default="build", help="build folder with the stage folders")
    parser.add_argument("--plan", default="doc/bus_plan.rst", help="bus plan with the repeater pitch")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--tables", help="folder of the spare stage's DEF and tables, default BUILD/spares")
    parser.add_argument("--final", help="DEF for the tie, reach and share items, default BUILD/final/tpe.def")
    parser.add_argument("--stages", nargs="*", default=STAGES, help="later stages compared with the spare stage")
    args = parser.parse_args()
    tables = args.tables or os.path.join(args.build, "spares")
    final_def = args.final or os.path.join(args.build, "final", "tpe.def")
    report = Report()

    def path(*parts):
        return os.path.join(args.build, *parts)

    def spares_and_ties(name):
        return is_spare_like(name) or "metal_rev" in name

    def spare_nets(name, pins):
        return bool(TIE_NET.match(name)) or any(inst.startswith("spare_") for inst, _ in pins)

    masters, lef_error = load(read_lef, args.lef)
    reference, reference_error = load(read_def, os.path.join(tables, "tpe.def"), spares_and_ties)
    groups, groups_error = load(read_groups, os.path.join(tables, "groups.tsv"))
    areas, areas_error = load(read_boxes, os.path.join(tables, "areas.tsv"), AREA_HEADER, AREA_KINDS)
    regions, regions_error = load(read_boxes, os.path.join(tables, "regions.tsv"), REGION_HEADER)
    pitch, pitch_error = load(read_pitch, args.plan)
    final, final_error = load(read_def, final_def, None, spare_nets)

    def needs(item, name, *inputs):
        errors = [error for error in inputs if error]
        if errors:
            report.line(item, name, False, f"cannot run: {errors[0]}")
        return not errors

    # Spare stage and its tables
    members = None
    if needs(0, "cells", lef_error, reference_error):
        members = guarded(report, 0, "cells", check_cells, reference)
    if needs(0, "groups", lef_error, reference_error, groups_error) and members is not None:
        guarded(report, 0, "groups", check_groups, reference, masters, groups, members)
    if needs(1, "spares", reference_error):
        guarded(report, 1, "spares", check_reference, reference)

    # Every later stage against the spare stage
    for stage in args.stages:
        if stage == "final":
            design, error = final, final_error
        else:
            design, error = load(read_def, path(stage, "tpe.def"), spares_and_ties)
        if needs(1, stage, reference_error, error):
            guarded(report, 1, stage, compare_stage, stage, reference, design)

    if needs(2, "ties", lef_error, final_error):
        guarded(report, 2, "ties", check_ties, final, masters)
    if needs(3, "regions", groups_error, regions_error):
        guarded(report, 3, "regions", check_regions, groups, regions)
    if needs(4, "reach", lef_error, final_error, groups_error):
        guarded(report, 4, "reach", check_reach, final, masters, groups)
    if needs(5, "gaps", groups_error, areas_error, pitch_error):
        guarded(report, 5, "gaps", check_gaps, groups, areas, pitch)
    if needs(6, "share", lef_error, final_error):
        guarded(report, 6, "share", check_share, final, masters)

    print("CHECK FAIL" if report.failed else "CHECK PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
