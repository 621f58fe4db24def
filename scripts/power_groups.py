#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py
# Sign-off power split by cell group
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import defaultdict

MACRO_PREFIXES = ("fakeram", "fakeregfile")
REGISTER_PREFIXES = ("DFF", "SDF", "DLL", "DHL")
GATE_PREFIX = "ICG"
CLOCK_BUFFER_PREFIXES = ("clkbuf_", "clkload")

# LEF classes of cells that only fill rows, decouple the supply or tie the
# wells, and so carry no power and no cell area.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST",
                    "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT", "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT",
                    "COVER", "COVER BUMP"}

# Names that the layout tool gives the cells it inserts. Hold buffers come
# from hold repair, the others from design and timing repair.
HOLD_RULE = re.compile(r"^hold\d+$")
REPAIR_RULES = [
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("input", re.compile(r"^input\d+$")),
    ("output", re.compile(r"^output\d+$")),
    ("split", re.compile(r"^split\d+$")),
]

VT_SUFFIXES = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DUTY_COLUMNS = ["group", "enable", "cycles", "enabled_cycles", "duty"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw", "cell_area_um2", "period_clk_core_ns"]

TOLERANCE = 0.001
STA_TIMEOUT = 3600
TOP_GROUPS = 40


class InputError(Exception):
    pass


# ============================================================================
# Names
# ============================================================================

def plain(name):
    return name.replace("\\", "")


def register_of(instance):
    # The synthesized name is the RTL register, its bit index and the cell
    # type suffix, as in u_trk1.walk_last[2]$_SDFFE_PP0P_.
    name = re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def module_of(name):
    head = name.split(".", 1)
    return head[0] if len(head) == 2 else "top"


def vt_of(cell):
    for suffix, vt in VT_SUFFIXES:
        if cell.endswith(suffix):
            return vt
    return "other"


def drive_of(cell):
    # BUFx12f and BUFx4f are the fast flavours of x12 and x4.
    base = cell.split("_ASAP7")[0]
    found = re.search(r"x(p?\d+(?:p\d+)?)[a-z]*$", base)
    return "x" + found.group(1) if found else "none"


def drive_key(drive):
    if drive == "none":
        return (1, 0.0)
    number = drive[1:]
    value = float("0." + number[1:]) if number.startswith("p") else float(number.replace("p", "."))
    return (0, value)


def pattern_regex(pattern):
    # Only '*' is a wildcard, because index brackets are part of the names.
    return re.compile("^" + ".*".join(re.escape(piece) for piece in pattern.split("*")) + "$")


# ============================================================================
# Sign-off run
# ============================================================================

def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"power table {path} not found")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{path}: header is not {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, "
                                 f"expected {len(INSTANCE_COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {number}: power is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage)):
                raise InputError(f"{path} line {number}: power is negative or not finite")
            if not name or not cell:
                raise InputError(f"{path} line {number}: empty instance or cell")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path} line {number}: total is not the sum of its parts")
            if name in rows:
                raise InputError(f"{path} line {number}: instance {name} appears twice")
            rows[name] = {"cell": cell, "power": [internal, switching, leakage]}
    if not rows:
        raise InputError(f"{path} has no instance rows")
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"sign-off report {path} not found")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))
               or not math.isfinite(figures[name])]
    if missing:
        raise InputError(f"{path} lacks the figures {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report.get("name", "?"), figures, [note for note in notes if "macro" in note]


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"activity file {path} not found")
    line_rule = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if not text.startswith('set "::so::activity('):
                # the loop that applies the table follows it
                if activity:
                    break
                continue
            found = line_rule.match(text)
            if not found:
                raise InputError(f"{path} line {number}: cannot read the activity")
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise InputError(f"{path} line {number}: activity is not a number")
            if not math.isfinite(density) or density < 0 or not 0 <= duty <= 1:
                raise InputError(f"{path} line {number}: activity out of range")
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (density, duty)
    if not activity:
        raise InputError(f"{path} has no activity lines")
    return activity


def read_duty(path):
    if not os.path.isfile(path):
        raise InputError(f"duty file {path} not found")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != DUTY_COLUMNS:
            raise InputError(f"{path}: header is not {' '.join(DUTY_COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(DUTY_COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(DUTY_COLUMNS)}")
            try:
                cycles, enabled, duty = int(fields[2]), int(fields[3]), float(fields[4])
            except ValueError:
                raise InputError(f"{path} line {number}: cycles or duty is not a number")
            if cycles <= 0 or not 0 <= enabled <= cycles or not 0 <= duty <= 1:
                raise InputError(f"{path} line {number}: cycles or duty out of range")
            if abs(duty - enabled / cycles) > TOLERANCE:
                raise InputError(f"{path} line {number}: duty {duty} is not enabled_cycles / cycles")
            rows.append({"group": fields[0], "enable": fields[1], "duty": duty,
                         "rule": pattern_regex(fields[0]), "line": number})
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def read_limits(path):
    if not os.path.isfile(path):
        raise InputError(f"limits file {path} not found")
    try:
        limits = tomllib.load(open(path, "rb"))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} is not TOML: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise InputError(f"{path} has no power.macro_mw section")
    for master, value in stated.items():
        if not isinstance(value, (int, float)) or value < 0:
            raise InputError(f"{path}: power.macro_mw.{master} is not a power")
    return stated


# ============================================================================
# LEF and Liberty
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = {"class": "", "area": None}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif master is not None and words[0] == "SIZE":
                try:
                    master["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
            elif words[0] == "END" and len(words) == 2 and words[1] in masters:
                master = None
    if not masters:
        raise InputError("no cells in the LEF files")
    return masters


def read_liberty(paths):
    cells = {}
    group_rule = re.compile(r'^(cell|pin|bus|bundle)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"Liberty {path} not found")
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                opened = text.count("{")
                if opened and ("cell" in text or "pin" in text):
                    found = group_rule.match(text)
                    if found and found.group(1) == "cell" and cell is None:
                        cell = {"pins": {}, "sequential": False, "gate": False}
                        cells[found.group(2)] = cell
                        cell_depth = depth
                    elif found and found.group(1) == "pin" and cell is not None and pin is None:
                        pin = {"direction": "", "clock": False, "function": "", "enable": False}
                        cell["pins"][found.group(2)] = pin
                        pin_depth = depth
                if cell is not None and ":" in text:
                    key, _, value = text.partition(":")
                    key = key.strip()
                    value = value.strip().rstrip(";").strip().strip('"')
                    if pin is not None:
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "clock" and value == "true":
                            pin["clock"] = True
                        elif key == "function":
                            pin["function"] = value.replace(" ", "")
                        elif key == "clock_gate_enable_pin" and value == "true":
                            pin["enable"] = True
                    elif key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                if cell is not None and opened and re.match(r"(ff|latch|statetable|memory)\s*\(", text):
                    cell["sequential"] = True
                depth += opened - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise InputError("no cells in the Liberty files")
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"]
        cell["kind"] = "logic"
        if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
            if outputs[0] in (inputs[0], f"({inputs[0]})"):
                cell["kind"] = "buffer"
            elif outputs[0] in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                cell["kind"] = "inverter"
    return cells


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    components = {}
    ports = {}
    nets = {}
    seen = set()
    section = None
    statement = []
    net = None
    reading_pins = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                seen.add(section)
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 3:
                        raise InputError(f"{path}: cannot read component '{' '.join(statement[:4])}'")
                    name = plain(statement[1])
                    if name in components:
                        raise InputError(f"{path}: component {name} appears twice")
                    components[name] = statement[2]
                    statement = []
            elif section == "PINS":
                statement.extend(words)
                if statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 2:
                        raise InputError(f"{path}: cannot read pin '{' '.join(statement[:4])}'")
                    direction = use = ""
                    for index, word in enumerate(statement[:-1]):
                        if word == "DIRECTION":
                            direction = statement[index + 1]
                        elif word == "USE":
                            use = statement[index + 1]
                    if use not in ("POWER", "GROUND"):
                        ports[plain(statement[1])] = direction
                    statement = []
            elif section == "NETS":
                if words[0] == "-" and net is None:
                    net = plain(words[1])
                    if net in nets:
                        raise InputError(f"{path}: net {net} appears twice")
                    nets[net] = []
                    reading_pins = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                else:
                    text = line
                if reading_pins:
                    head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                    for instance, pin in connection.findall(head[0]):
                        nets[net].append((plain(instance), plain(pin)))
                    if len(head) > 1:
                        reading_pins = False
                if words[-1] == ";":
                    net = None
                    reading_pins = False
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in seen]
    if missing:
        raise InputError(f"{path} has no {' or '.join(missing)} section")
    if not components or not nets:
        raise InputError(f"{path} has no components or no nets")
    return components, ports, nets


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in components:
                    raise InputError(f"net {net} connects {instance}, which is not a component")
                cell = cells.get(components[instance])
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def cell(self, instance):
        return self.cells.get(self.components[instance])

    def kind(self, instance):
        cell = self.cell(instance)
        return cell["kind"] if cell else "physical"

    def input_net(self, instance):
        cell = self.cell(instance)
        for pin, info in cell["pins"].items():
            if info["direction"] == "input":
                return self.net_of.get((instance, pin))
        return None

    def clock_pin(self, instance):
        cell = self.cell(instance)
        pins = [pin for pin, info in cell["pins"].items() if info["clock"]] if cell else []
        return pins[0] if pins else None


def trace_clock_tree(design):
    # Each net that reaches a clock pin is followed back through buffers and
    # inverters. A clock gate ends the walk, and its clock pin starts another.
    buffers = set()
    others = set()
    queue = []
    for instance in design.components:
        pin = design.clock_pin(instance)
        if pin and (instance, pin) in design.net_of:
            queue.append(design.net_of[(instance, pin)])
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "PIN":
            continue
        instance = source[0]
        if design.kind(instance) in ("buffer", "inverter"):
            buffers.add(instance)
            upstream = design.input_net(instance)
            if upstream:
                queue.append(upstream)
        elif not design.components[instance].startswith(GATE_PREFIX):
            others.add(instance)
    return buffers, others


def clock_source(design, instance, gates):
    # The first clock gate behind a clock pin and the port at the root.
    gate = None
    stages = 0
    net = design.net_of.get((instance, design.clock_pin(instance)))
    while net is not None and stages < 1000:
        stages += 1
        source = design.driver.get(net)
        if source is None:
            return gate, "undriven"
        if source[0] == "PIN":
            return gate, source[1]
        driver = source[0]
        if driver in gates:
            if gate is None:
                gate = driver
            net = design.net_of.get((driver, design.clock_pin(driver)))
        elif design.kind(driver) in ("buffer", "inverter"):
            net = design.input_net(driver)
        else:
            return gate, f"logic {driver}"
    return gate, "a loop" if net is not None else "undriven"


# ============================================================================
# Flip-flop clock pins
# ============================================================================

def clock_pin_power(command, design, flops, activity, args, work_dir):
    os.makedirs(work_dir, exist_ok=True)
    paths = {key: os.path.join(work_dir, f"power_sta_{key}.{extension}")
             for key, extension in (("activity", "txt"), ("flops", "txt"), ("held", "txt"),
                                    ("real", "json"), ("idle", "json"), ("log", "log"))}
    for path in paths.values():
        if os.path.exists(path):
            os.remove(path)

    # activity of every pin and input port, by its timer name
    unmatched = []
    annotated = 0
    with open(paths["activity"], "w") as out:
        for name, (density, duty) in activity.items():
            instance, _, pin = name.rpartition(".")
            if instance in design.components:
                out.write(f"pin {instance}/{pin} {density:.9g} {duty:.9g}\n")
                annotated += 1
            elif name in design.ports:
                out.write(f"port {name} {density:.9g} {duty:.9g}\n")
                annotated += design.ports[name] == "INPUT"
            else:
                unmatched.append(name)
    if unmatched:
        raise InputError(f"{len(unmatched)} activity names are neither pins nor ports of the DEF, "
                         f"as {unmatched[0]}")

    # data and output pins to hold, with their duty
    held = 0
    with open(paths["flops"], "w") as flop_out, open(paths["held"], "w") as held_out:
        for instance in flops:
            flop_out.write(instance + "\n")
            for pin, info in design.cell(instance)["pins"].items():
                key = f"{instance}.{pin}"
                if not info["clock"] and info["direction"] in ("input", "output") and key in activity:
                    held_out.write(f"{instance}/{pin} {activity[key][1]:.9g}\n")
                    held += 1
    if not held:
        raise InputError("the flip-flops have no data or output pin with activity")

    environment = {key: value for key, value in os.environ.items() if not key.startswith("POWER_GROUPS_")}
    environment.update(
        POWER_GROUPS_LEF=" ".join(os.path.abspath(path) for path in args.lef),
        POWER_GROUPS_LIBERTY=" ".join(os.path.abspath(path) for path in args.liberty),
        POWER_GROUPS_DEF=os.path.abspath(args.def_file),
        POWER_GROUPS_SPEF=os.path.abspath(args.spef),
        POWER_GROUPS_ACTIVITY=paths["activity"],
        POWER_GROUPS_FLOPS=paths["flops"],
        POWER_GROUPS_HELD=paths["held"],
        POWER_GROUPS_REAL=paths["real"],
        POWER_GROUPS_IDLE=paths["idle"],
        STAGE_DIR=work_dir)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_clock_pins.tcl")
    started = time.time()
    with open(paths["log"], "w") as handle:
        try:
            status = subprocess.run(shlex.split(command) + [script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.sta_timeout).returncode
        except subprocess.TimeoutExpired:
            raise InputError(f"the STA session ran out of its {args.sta_timeout} s, see {paths['log']}")
        except (OSError, ValueError) as error:
            raise InputError(f"the STA session did not start: {error}")
    seconds = time.time() - started
    if status != 0:
        raise InputError(f"the STA session failed with status {status}, see {paths['log']}")

    log = open(paths["log"]).read()
    set_count = re.search(r"^power_clock_pins: activity on (\d+) pins and ports$", log, re.M)
    done = re.search(r"^power_clock_pins: (\d+) flops, (\d+) pins held$", log, re.M)
    if not set_count or not done:
        raise InputError(f"the STA session printed no result, see {paths['log']}")
    if int(set_count.group(1)) != annotated:
        raise InputError(f"the STA session set the activity of {set_count.group(1)} pins and ports, "
                         f"expected {annotated}, see {paths['log']}")
    if int(done.group(1)) != len(flops) or int(done.group(2)) != held:
        raise InputError(f"the STA session found {done.group(1)} flops and {done.group(2)} pins, "
                         f"expected {len(flops)} and {held}, see {paths['log']}")

    def table(path):
        if not os.path.isfile(path):
            raise InputError(f"the STA session wrote no {os.path.basename(path)}, see {paths['log']}")
        try:
            entries = json.load(open(path))
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")
        result = {}
        for entry in entries:
            try:
                result[plain(entry["name"])] = [float(entry[key]) for key in
                                                ("internal", "switching", "leakage")]
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: cannot read the entry {entry}")
        lacking = [flop for flop in flops if flop not in result]
        if lacking:
            raise InputError(f"{path} lacks {len(lacking)} flip-flops, as {lacking[0]}")
        return result

    real, idle = table(paths["real"]), table(paths["idle"])
    for name in flops:
        if idle[name][1] > 1e-15:
            raise InputError(f"{name} keeps switching power with its outputs held")
        if idle[name][0] > real[name][0] * (1 + 1e-6) + 1e-15:
            raise InputError(f"{name} has more internal power with its data held than running")
        if abs(idle[name][2] - real[name][2]) > 1e-6 * real[name][2] + 1e-15:
            raise InputError(f"{name} changed its leakage between the two STA passes")
    return {"real": real, "pins": {name: idle[name][0] for name in flops}, "held": held,
            "annotated": annotated, "seconds": seconds}


# ============================================================================
# Groups
# ============================================================================

def check_layout(rows, components, masters, cells):
    # the DEF must be the layout of the power table
    if set(components) != set(rows):
        extra = sorted(set(rows) - set(components))
        lacking = sorted(set(components) - set(rows))
        raise InputError(f"the power table and the DEF differ by {len(extra)} and {len(lacking)} "
                         f"instances, as {(extra or lacking)[0]}")
    for name, master in components.items():
        if rows[name]["cell"] != master:
            raise InputError(f"{name} is {master} in the DEF and {rows[name]['cell']} in the power table")
        if master not in masters:
            raise InputError(f"cell {master} of {name} is not in the LEF")
        if masters[master]["area"] is None:
            raise InputError(f"cell {master} has no SIZE in the LEF")
    physical = {master for master in set(components.values()) if masters[master]["class"] in PHYSICAL_CLASSES}
    for master in set(components.values()) - physical:
        if master not in cells:
            raise InputError(f"cell {master} is not in the Liberty files")
        if masters[master]["class"] == "BLOCK" and not master.startswith(MACRO_PREFIXES):
            raise InputError(f"block {master} is not a fakeram or fakeregfile macro")
    return physical


def classify(design, physical):
    gates = {name for name, master in design.components.items() if master.startswith(GATE_PREFIX)}
    tree_buffers, tree_others = trace_clock_tree(design)
    group_of = {}
    for name, master in design.components.items():
        if master in physical:
            group_of[name] = "physical"
        elif master.startswith(MACRO_PREFIXES):
            group_of[name] = "macro"
        elif name in gates:
            group_of[name] = "gate"
        elif master.startswith(REGISTER_PREFIXES):
            group_of[name] = "register"
        elif name.startswith(CLOCK_BUFFER_PREFIXES) or name in tree_buffers:
            group_of[name] = "tree"
        else:
            group_of[name] = "logic"
        if group_of[name] in ("tree", "logic") and design.cell(name)["sequential"]:
            raise InputError(f"{name} ({master}) is sequential but named neither as a flip-flop, "
                             f"a latch nor a clock gate")
    flops = sorted(name for name, group in group_of.items() if group == "register")
    for name in flops:
        if not design.clock_pin(name):
            raise InputError(f"register {name} ({design.components[name]}) has no clock pin in Liberty")
    for name in gates:
        cell = design.cell(name)
        if not cell["gate"] or not any(info["enable"] for info in cell["pins"].values()):
            raise InputError(f"clock gate {name} ({design.components[name]}) is no gating cell "
                             f"with an enable pin in Liberty")
    return group_of, gates, flops, tree_others


def split_power(rows, group_of, clock_pins, figures, limits):
    sums = {key: [0.0, 0.0, 0.0] for key in ("tree", "gate", "pins", "register", "logic", "macro", "physical")}
    counts = defaultdict(int)
    for name, row in rows.items():
        group = group_of[name]
        counts[group] += 1
        power = list(row["power"])
        if group == "register":
            power[0] -= clock_pins[name]
            sums["pins"][0] += clock_pins[name]
        sums[group] = [total + part for total, part in zip(sums[group], power)]
    counts["pins"] = len(clock_pins)
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        table = sum(row["power"][index] for row in rows.values())
        if abs(table - figures[name] * 1e-3) > TOLERANCE * figures[name] * 1e-3 + 1e-12:
            raise InputError(f"the power table holds {table * 1e3:.3f} mW where the sign-off's "
                             f"{name} is {figures[name]:.3f}")
    if sum(sums["physical"]) != 0.0:
        raise InputError(f"fill, decap and tap cells carry {sum(sums['physical']) * 1e3:.6f} mW")

    # macro power that the sign-off states beyond its table
    signoff_macro = figures["macro_power_mw"] * 1e-3
    table_macro = sum(sums["macro"])
    if table_macro > signoff_macro * (1 + TOLERANCE):
        raise InputError(f"the macro rows hold {table_macro * 1e3:.3f} mW, more than the sign-off's "
                         f"macro power {figures['macro_power_mw']:.3f} mW")
    stated = signoff_macro - table_macro if signoff_macro - table_macro > TOLERANCE * signoff_macro else 0.0
    per_master = []
    if limits is not None:
        masters = defaultdict(int)
        for name, row in rows.items():
            if group_of[name] == "macro":
                masters[row["cell"]] += 1
        per_master = [(master, count, limits.get(master, 0.0)) for master, count in sorted(masters.items())]
        listed = sum(count * value for _, count, value in per_master) * 1e-3
        if abs(listed - stated) > TOLERANCE * signoff_macro:
            raise InputError(f"the limits state {listed * 1e3:.3f} mW for the macros, the sign-off's macro "
                             f"power exceeds the table's by {stated * 1e3:.3f} mW")

    clock = [sums["tree"][index] + sums["gate"][index] + sums["pins"][index] for index in range(3)]
    groups = [
        ("clock network", counts["tree"] + counts["gate"], clock, 0.0),
        ("registers", counts["register"], sums["register"], 0.0),
        ("combinational logic", counts["logic"], sums["logic"], 0.0),
        ("macros", counts["macro"], sums["macro"], stated),
    ]
    total = sum(sum(power) + extra for _, _, power, extra in groups)
    if abs(total - figures["power_mw"] * 1e-3) > TOLERANCE * figures["power_mw"] * 1e-3:
        raise InputError(f"the groups add up to {total * 1e3:.3f} mW, the sign-off total is "
                         f"{figures['power_mw']:.3f} mW")
    macro_total = table_macro + stated
    if abs(macro_total - signoff_macro) > TOLERANCE * signoff_macro:
        raise InputError(f"the macro group is {macro_total * 1e3:.3f} mW, the sign-off's "
                         f"{figures['macro_power_mw']:.3f} mW")
    return {"sums": sums, "counts": counts, "groups": groups, "total": total, "stated": stated,
            "per_master": per_master,
            "table_macro": table_macro, "macro": macro_total, "standard": total - macro_total}


# ============================================================================
# Register groups
# ============================================================================

SPARE_FLOP = re.compile(r"^(spare_g\d{3})_dff_\d+$")


def register_groups(design, rows, flops, gates, clock_pins, activity, duty_rows, duty_path):
    # Spare flip-flops have their clock pin on their group's tie cell, so
    # they make one group of their own with no clock.
    frequency = {}
    source_of = {}
    spares = []
    for name in flops:
        match = SPARE_FLOP.match(name)
        if not match:
            continue
        gate, root = clock_source(design, name, gates)
        if gate or root != f"logic {match.group(1)}_tie_1":
            raise InputError(f"the clock of spare {name} comes from {root}, not from its group's tie cell")
        source_of[name] = ("", root)
        spares.append(name)
    flops = [name for name in flops if name not in source_of]
    for name in flops:
        gate, root = clock_source(design, name, gates)
        source_of[name] = (gate, root)
        if root not in frequency:
            if root not in design.ports:
                raise InputError(f"the clock of {name} comes from {root}, not from a port")
            if root not in activity:
                raise InputError(f"the clock port {root} has no activity line")
            frequency[root] = activity[root][0] / 2
    gate_duty = {}
    for gate in gates:
        enable = [pin for pin, info in design.cell(gate)["pins"].items() if info["enable"]][0]
        key = f"{gate}.{enable}"
        if key not in activity:
            raise InputError(f"the enable pin {key} has no activity line")
        gate_duty[gate] = (enable, activity[key][1])

    members_of = defaultdict(list)
    for name in flops:
        members_of[register_of(name)].append(name)
    result = []
    for register, members in members_of.items():
        pins = sum(clock_pins[name] for name in members)
        gated = [name for name in members if source_of[name][0]]
        member_gates = sorted({source_of[name][0] for name in gated})

        # data-side bound
        toggles = []
        for name in members:
            outputs = [pin for pin, info in design.cell(name)["pins"].items() if info["direction"] == "output"]
            rates = [activity[f"{name}.{pin}"][0] for pin in outputs if f"{name}.{pin}" in activity]
            if not rates:
                raise InputError(f"no output of {name} has an activity line")
            toggles.append(max(rates) / frequency[source_of[name][1]])

        if len(gated) == len(members) and len(member_gates) == 1:
            gate_text = member_gates[0]
            enable, duty_value = gate_duty[gate_text]
            duty, duty_source = f"{duty_value:.4f}", f"{enable} pin"
        elif gated:
            gate_text = f"{len(gated)} of {len(members)} flops, {len(member_gates)} gates"
            mean = sum(gate_duty[source_of[name][0]][1] for name in gated) / len(gated)
            duty, duty_source = f"{mean:.4f}", "enable pins, mean"
        else:
            gate_text, duty, duty_source = "none", "n/a", "n/a"
            for entry in duty_rows:
                if entry["rule"].match(register):
                    duty, duty_source = f"{entry['duty']:.4f}", f"probe ({entry['enable']})"
                    break
        result.append({"name": register, "flops": len(members), "pins": pins,
                       "other": sum(sum(rows[name]["power"]) for name in members) - pins,
                       "gate": gate_text, "gated": len(gated), "duty": duty, "source": duty_source,
                       "toggle": sum(toggles) / len(toggles),
                       "clock": " ".join(sorted({source_of[name][1] for name in members}))})

    # The probe also counts the enable of each clock gate, under the name of
    # the gate's module.
    gate_probe = {}
    for entry in duty_rows:
        if any(entry["rule"].match(register) for register in members_of):
            continue
        named = [gate for gate in gates if any(entry["rule"].match(gate[:index])
                                               for index in range(len(gate)) if gate[index] == ".")]
        if not named:
            raise InputError(f"{duty_path} line {entry['line']}: group {entry['group']} matches no "
                             f"register and no clock gate")
        for gate in named:
            gate_probe.setdefault(gate, entry["duty"])
    if spares:
        pins = sum(clock_pins[name] for name in spares)
        result.append({"name": "spare flip-flops", "flops": len(spares), "pins": pins,
                       "other": sum(sum(rows[name]["power"]) for name in spares) - pins,
                       "gate": "none", "gated": 0, "duty": "0.0000", "source": "clock tied low",
                       "toggle": 0.0, "clock": "tie"})
    result.sort(key=lambda row: (-row["pins"], row["name"]))
    return result, source_of, gate_duty, frequency, gate_probe


# ============================================================================
# Cell counts and area
# ============================================================================

def cell_counts(components, masters, rows, group_of, gates):
    logic_cells = [name for name, group in group_of.items() if group not in ("physical", "macro")]
    area = {name: masters[master]["area"] for name, master in components.items()}
    inserted = [("hold buffers (hold*)", [name for name in logic_cells if HOLD_RULE.match(name)])]
    for label, rule in REPAIR_RULES:
        inserted.append((f"repair buffers ({label}*)", [name for name in logic_cells if rule.match(name)]))
    inserted.append(("clock buffers and inverters", [name for name in logic_cells if group_of[name] == "tree"]))
    inserted.append(("clock gates (ICG*)", sorted(gates)))
    hold_cells = defaultdict(int)
    for name in inserted[0][1]:
        hold_cells[components[name]] += 1

    by_vt = {vt: [0, 0.0, 0.0] for _, vt in VT_SUFFIXES}
    by_drive = defaultdict(lambda: [0, 0.0, 0.0])
    for name in logic_cells:
        master = components[name]
        for table, key in ((by_vt, vt_of(master)), (by_drive, drive_of(master))):
            entry = table.setdefault(key, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += area[name]
            entry[2] += sum(rows[name]["power"])
    by_class = defaultdict(lambda: [0, 0.0])
    for name, master in components.items():
        by_class[masters[master]["class"]][0] += 1
        by_class[masters[master]["class"]][1] += area[name]
    return {"logic": logic_cells, "area": area, "inserted": inserted, "hold_cells": hold_cells,
            "vt": by_vt, "drive": by_drive, "class": by_class,
            "cell_area": sum(area[name] for name in logic_cells)}


# ============================================================================
# Report
# ============================================================================

def simple_table(caption, headers, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in rows]) for index in range(len(headers))]
    align = align or ["l"] + ["r"] * (len(headers) - 1)
    border = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        parts = [cell.rjust(width) if side == "r" else cell.ljust(width)
                 for cell, width, side in zip(cells, widths, align)]
        return "   " + " ".join(parts).rstrip()

    text = [f".. table:: {caption}", "", border, line(headers), border]
    text += [line(row) for row in rows]
    text += [border, ""]
    return "\n".join(text) + "\n"


def title(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.2f}"


def deviation(value, reference):
    return f"{round((value - reference) / reference, 6) + 0.0:+.4%}"


def register_table(caption, selected):
    body = [[row["name"], row["flops"], uw(row["pins"]), uw(row["other"]), row["gate"], row["duty"],
             row["source"], f"{row['toggle']:.4f}", row["clock"]] for row in selected]
    return simple_table(caption, ["Register", "Flops", "Clock pins (uW)", "Other (uW)", "Clock gate",
                                  "Duty", "Duty from", "Q toggle", "Clock"], body,
                        ["l", "r", "r", "r", "l", "r", "l", "r", "l"])


def write_report(run, split, sta, registers, counts, args):
    figures = run["figures"]
    sums = split["sums"]
    out = [f".. Power groups of sign-off run {run['name']} in {os.path.abspath(args.run)}, "
           f"DEF {os.path.abspath(args.def_file)}.\n\n"]
    out.append(title(f"Power by group, sign-off run {run['name']}", "="))
    out.append(f"The sign-off computes {figures['power_mw']:.3f} mW at SS with the activity of its "
               f"workload run. This report splits that power into the clock network, the registers, "
               f"the combinational logic and the macros. Powers are in mW where a column gives no "
               f"other unit.\n\n")

    # 1 groups
    out.append(title("1 Groups", "-"))
    out.append("The clock network holds the clock-tree buffers and inverters, the clock gates and the "
               "internal power of every flip-flop clock pin. The registers hold the flip-flops and "
               "latches without their clock pins. The power of each group is given in this table.\n\n")
    rows = []
    for label, count, power, extra in split["groups"]:
        rows.append([label, count, mw(power[0]), mw(power[1]), mw(power[2]), mw(extra) if extra else "",
                     mw(sum(power) + extra)])
    parts = [sum(power[index] for _, _, power, _ in split["groups"]) for index in range(3)]
    rows.append(["total", sum(count for _, count, _, _ in split["groups"]), mw(parts[0]), mw(parts[1]),
                 mw(parts[2]), mw(split["stated"]) if split["stated"] else "", mw(split["total"])])
    out.append(simple_table("Power by group", ["Group", "Cells", "Internal", "Switching", "Leakage",
                                               "Stated", "Total"], rows))
    out.append(f"standard-cell power {split['standard'] * 1e3:.3f} mW\n\n")
    difference = deviation(split["total"], figures["power_mw"] * 1e-3)
    out.append(f"The groups add up to {split['total'] * 1e3:.3f} mW against the sign-off total of "
               f"{figures['power_mw']:.3f} mW ({difference}), and the macro group is "
               f"{split['macro'] * 1e3:.3f} mW against the sign-off's macro power of "
               f"{figures['macro_power_mw']:.3f} mW. The standard-cell power is the total less the "
               f"macro group.\n\n")
    if split["stated"]:
        out.append(f"The macro rows of the instance table hold {split['table_macro'] * 1e3:.3f} mW, and the "
                   f"sign-off's macro power is {split['stated'] * 1e3:.3f} mW higher. That difference is "
                   f"power that the sign-off adds for the macros and the table lacks. It is taken into "
                   f"the macro group as the Stated column, which has no split into internal, switching "
                   f"and leakage power.")
        if run["macro_notes"]:
            out.append(f" The sign-off notes that \"{run['macro_notes'][0]}\".")
        out.append("\n\n")
    if split["per_master"]:
        out.append(f"The sign-off limits {os.path.abspath(args.limits)} state this power for each macro "
                   f"master, which accounts for the difference.\n\n")
        rows = [[master, count, f"{value:.3f}", f"{count * value:.3f}"]
                for master, count, value in split["per_master"]]
        rows.append(["total", sum(count for _, count, _ in split["per_master"]), "",
                     f"{sum(count * value for _, count, value in split['per_master']):.3f}"])
        out.append(simple_table("Stated macro power", ["Master", "Macros", "Each", "Stated"], rows))
    out.append(f"The {split['counts']['physical']} fill, decap and tap cells carry no power and are "
               f"counted apart from the groups.\n\n")
    out.append("The clock network is made of these parts.\n\n")
    rows = [[label, split["counts"][key], mw(sums[key][0]), mw(sums[key][1]), mw(sums[key][2]),
             mw(sum(sums[key]))]
            for label, key in (("tree buffers and inverters", "tree"), ("clock gates", "gate"),
                               ("flip-flop clock pins", "pins"))]
    out.append(simple_table("Clock network", ["Part", "Cells", "Internal", "Switching", "Leakage", "Total"],
                            rows))
    if run["tree_others"]:
        out.append(f"Clock pins are also reached from {len(run['tree_others'])} cells that are neither "
                   f"buffers nor clock gates, as {sorted(run['tree_others'])[0]}. They stay in their "
                   f"own group.\n\n")
    out.append("The groups of the sign-off count a cell as clock when its outputs are clock nets, so the "
               "clock gates are in its clock group and the flip-flop clock pins in its sequential "
               "group. The same cells, grouped that way here, give the middle column.\n\n")
    flop_total = sums["pins"][0] + sum(sums["register"])
    rows = [
        ["clock", f"{figures['clock_power_mw']:.3f}", mw(sum(sums["tree"]) + sum(sums["gate"])),
         mw(sum(split["groups"][0][2]))],
        ["sequential", f"{figures['sequential_power_mw']:.3f}", mw(flop_total), mw(sum(sums["register"]))],
        ["combinational", f"{figures['combinational_power_mw']:.3f}", mw(sum(sums["logic"])),
         mw(sum(sums["logic"]))],
        ["macro", f"{figures['macro_power_mw']:.3f}", mw(split["macro"]), mw(split["macro"])],
        ["total", f"{figures['power_mw']:.3f}", mw(split["total"]), mw(split["total"])],
    ]
    out.append(simple_table("Sign-off groups", ["Group", "Sign-off", "Sign-off grouping", "This report"], rows))

    # 2 clock pins
    agreement = [(sum(sta["real"][name]), sum(run["rows"][name]["power"]), name) for name in run["flops"]]
    own = sum(item[0] for item in agreement)
    table = sum(item[1] for item in agreement)
    worst = max(agreement, key=lambda item: abs(item[0] - item[1]))
    worst_share = max(abs(item[0] - item[1]) / item[1] for item in agreement if item[1] > 0)
    out.append(title("2 Flip-flop clock pins", "-"))
    out.append(f"The clock-pin power was taken by STA, not from the Liberty tables. One session read the "
               f"LEF, the SS Liberty, the DEF and the SPEF {os.path.abspath(args.spef)}, and set the "
               f"activity of {sta['annotated']} pins and input ports from the workload. It read no "
               f"constraints, because power needs no clock and the slews propagate from the ports. It "
               f"took the power of each of the {len(run['flops'])} flip-flops and latches twice, once "
               f"with their own activity and once with {sta['held']} data and output pins held at zero "
               f"transitions and the clock pins left as they were. With no data and no output "
               f"transitions, the internal power of a flip-flop is that of its clock pin. The session "
               f"took {sta['seconds']:.0f} s.\n\n")
    out.append("The held pins keep their duty, because the clock-pin tables are conditional on the "
               "state of the data pins and the output, and a duty of 0 would pick other tables.\n\n")
    out.append(f"With their own activity, the flip-flops draw {own * 1e3:.4f} mW in the STA session and "
               f"{table * 1e3:.4f} mW in the power table ({deviation(own, table)}). The largest "
               f"difference on one flip-flop is {abs(worst[0] - worst[1]) * 1e9:.3f} nW "
               f"({worst[2]}), and no flip-flop differs by more than {worst_share:.3%}.\n\n")
    out.append("Their power divides as follows.\n\n")
    out.append(simple_table("Flip-flop power", ["Part", "Power", "Share"], [
        ["clock pins", mw(sums["pins"][0]), f"{sums['pins'][0] / flop_total:.1%}"],
        ["data, outputs and leakage", mw(sum(sums["register"])), f"{sum(sums['register']) / flop_total:.1%}"],
        ["all flip-flops and latches", mw(flop_total), "100.0%"],
    ]))

    # 3 register groups
    rows_of, source_of, gate_duty, frequency, gate_probe = registers
    clocks = ", ".join(f"{root} {value / 1e6:.2f} MHz" for root, value in sorted(frequency.items()))
    out.append(title("3 Register groups", "-"))
    out.append(f"The flip-flops are grouped by RTL register, which is the instance name without its "
               f"last bit index and its cell suffix, into {len(rows_of)} groups. A group is gated when "
               f"its clock pins are reached from a clock gate through buffers and inverters only. The "
               f"duty of a gated group is that of its gate's enable pin in the workload. For an ungated "
               f"group it is taken from the probe file where that names the group, and is n/a "
               f"elsewhere. The Q toggle column is the mean share of clock cycles in which an output "
               f"of the group toggles, that is the output transitions per second over the frequency "
               f"of the clock of that flip-flop ({clocks}, from the clock ports' activity). For an "
               f"ungated group it bounds the enable duty from the data side.\n\n")
    modules = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
    for row in rows_of:
        entry = modules[module_of(row["name"])]
        entry[0] += row["flops"]
        entry[1] += 1
        entry[2] += row["pins"]
        entry[3] += row["other"]
        entry[4] += row["gated"]
    out.append("The registers of each module of the first hierarchy level draw this power.\n\n")
    out.append(simple_table("Register power by module",
                            ["Module", "Flops", "Groups", "Clock pins (uW)", "Other (uW)", "Gated flops"],
                            [[name, entry[0], entry[1], uw(entry[2]), uw(entry[3]), entry[4]]
                             for name, entry in sorted(modules.items(), key=lambda item: -item[1][2])]))
    out.append("The clock gates, and the flip-flops behind each, are these. The probe column is the "
               "gate's enable duty in the probe file, where that names the gate's module.\n\n")
    rows = []
    for gate in sorted(gate_duty, key=lambda item: (-sum(run["rows"][item]["power"]), item)):
        behind = [name for name in run["flops"] if source_of[name][0] == gate]
        probe = f"{gate_probe[gate]:.4f}" if gate in gate_probe else "n/a"
        rows.append([gate, run["components"][gate], f"{gate_duty[gate][1]:.4f}", probe, len(behind),
                     uw(sum(sta["pins"][name] for name in behind)), uw(sum(run["rows"][gate]["power"]))])
    out.append(simple_table("Clock gates", ["Gate", "Cell", "Enable duty", "Probe", "Flops",
                                            "Clock pins (uW)", "Gate (uW)"], rows,
                            ["l", "l", "r", "r", "r", "r", "r"]))
    ungated = [row for row in rows_of if not row["gated"]]
    shown = min(args.top, len(rows_of))
    out.append(f"{len(ungated)} groups of {sum(row['flops'] for row in ungated)} flip-flops are ungated, "
               f"with {sum(row['pins'] for row in ungated) * 1e3:.3f} mW on their clock pins. The {shown} "
               f"groups of highest clock-pin power are these.\n\n")
    out.append(register_table(f"Top {shown} register groups by clock-pin power", rows_of[:shown]))

    # 4 counts
    area = counts["area"]
    out.append(title("4 Cell counts", "-"))
    out.append("The inserted cells are found by the names that the layout tool gives them. A hold "
               "buffer is a top-level instance named hold followed by digits (hold*), and a repair "
               "buffer one named rebuffer, load_slew, input, output or split followed by digits. The "
               "clock buffers are those of the clock network in section 1.\n\n")
    rows = [[label, len(names), f"{sum(area[name] for name in names):.2f}",
             mw(sum(sum(run["rows"][name]["power"]) for name in names))] for label, names in counts["inserted"]]
    out.append(simple_table("Inserted cells", ["Cells", "Count", "Area (um2)", "Power"], rows))
    out.append("The hold buffers are of these cells.\n\n")
    out.append(simple_table("Hold buffers by cell", ["Cell", "Count"],
                            [[cell, count] for cell, count in
                             sorted(counts["hold_cells"].items(), key=lambda item: (-item[1], item[0]))]))
    total_cells = len(counts["logic"])
    out.append(f"The {total_cells} standard cells without fill, decap, tap and macros are counted by "
               f"threshold voltage (cell suffix _L, _R or _SL) and by drive strength (the xN part of the "
               f"name). The threshold voltages divide as follows.\n\n")

    def mix_rows(table, keys):
        return [[key, table[key][0], f"{table[key][0] / total_cells:.1%}", f"{table[key][1]:.2f}",
                 f"{table[key][1] / counts['cell_area']:.1%}", mw(table[key][2])] for key in keys]

    headers = ["Count", "Share", "Area (um2)", "Share", "Power"]
    out.append(simple_table("Cells by threshold voltage", ["Vt"] + headers,
                            mix_rows(counts["vt"], [vt for vt in ("LVT", "RVT", "SLVT", "other")
                                                    if vt in counts["vt"]])))
    out.append("The drive strengths divide as follows.\n\n")
    out.append(simple_table("Cells by drive strength", ["Drive"] + headers,
                            mix_rows(counts["drive"], sorted(counts["drive"], key=drive_key))))
    out.append("The fast buffers BUFx4f, BUFx6f, BUFx12f and BUFx16f count with x4, x6, x12 and x16.\n\n")

    # 5 area
    out.append(title("5 Cell area", "-"))
    out.append("The cell area is the LEF size of every placed standard cell, without fill and decap "
               "(class CORE SPACER), taps (CORE WELLTAP), other physical-only cells and macros. Tie "
               "cells count, as the sign-off counts them. The placed cells are these.\n\n")
    rows = [[name or "none", count, f"{class_area:.2f}",
             "no" if name in PHYSICAL_CLASSES or name == "BLOCK" else "yes"]
            for name, (count, class_area) in sorted(counts["class"].items())]
    out.append(simple_table("Placed cells by LEF class", ["Class", "Count", "Area (um2)", "Counted"], rows))
    out.append("The sum is compared with the sign-off's cell area in this table.\n\n")
    out.append(simple_table("Cell area", ["Figure", "Value"], [
        ["this report (um2)", f"{counts['cell_area']:.2f}"],
        ["sign-off cell_area_um2 (um2)", f"{figures['cell_area_um2']:.2f}"],
        ["difference", deviation(counts["cell_area"], figures["cell_area_um2"])],
        ["cells counted", total_cells],
    ]))

    # 6 every group
    out.append(title("6 All register groups", "-"))
    out.append("Every register group is listed here, by clock-pin power.\n\n")
    out.append(register_table("Register groups", rows_of))

    summary = [f"power_groups: run {run['name']}, {len(run['rows'])} instances, "
               f"{len(run['flops'])} flip-flops and latches",
               f"  {'group':<21}{'internal':>10}{'switching':>10}{'leakage':>10}{'stated':>10}{'total':>10}"]
    for label, _, power, extra in split["groups"]:
        summary.append(f"  {label:<21}{mw(power[0]):>10}{mw(power[1]):>10}{mw(power[2]):>10}"
                       f"{mw(extra):>10}{mw(sum(power) + extra):>10}")
    summary.append(f"  {'total':<21}{mw(parts[0]):>10}{mw(parts[1]):>10}{mw(parts[2]):>10}"
                   f"{mw(split['stated']):>10}{mw(split['total']):>10}"
                   f"   sign-off {figures['power_mw']:.3f}")
    summary.append(f"standard-cell power {split['standard'] * 1e3:.3f} mW")
    summary.append(f"flip-flop clock pins {sums['pins'][0] * 1e3:.3f} mW by STA, flip-flop total "
                   f"{deviation(own, table)} against the power table")
    summary.append(f"cell area {counts['cell_area']:.2f} um2, sign-off {figures['cell_area_um2']:.2f} um2")
    return "".join(out), "\n".join(summary)


# ============================================================================
# Main
# ============================================================================

def build(args, work_dir):
    # The instance table is read first, so that a table without macros fails
    # before the long reads.
    rows = read_instances(args.instances)
    if not any(row["cell"].startswith(MACRO_PREFIXES) for row in rows.values()):
        raise InputError(f"{args.instances} has no macro instance ({' or '.join(MACRO_PREFIXES)})")

    name, figures, macro_notes = read_report(os.path.join(args.run, "report.json"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    if not os.path.isfile(args.spef):
        raise InputError(f"SPEF {args.spef} not found")
    duty_rows = read_duty(args.duty) if args.duty else []
    limits = read_limits(args.limits) if args.limits else None
    masters = read_lef(args.lef)
    cells = read_liberty(args.liberty)
    components, ports, nets = read_def(args.def_file)
    physical = check_layout(rows, components, masters, cells)
    design = Design(components, ports, nets, cells)

    group_of, gates, flops, tree_others = classify(design, physical)
    sta = clock_pin_power(args.sta_command, design, flops, activity, args, work_dir)
    split = split_power(rows, group_of, sta["pins"], figures, limits)
    registers = register_groups(design, rows, flops, gates, sta["pins"], activity, duty_rows, args.duty)
    counts = cell_counts(components, masters, rows, group_of, gates)
    if abs(counts["cell_area"] - figures["cell_area_um2"]) > TOLERANCE * figures["cell_area_um2"]:
        raise InputError(f"the cell area {counts['cell_area']:.2f} um2 differs from the sign-off's "
                         f"{figures['cell_area_um2']:.2f} um2 by more than {TOLERANCE:.1%}")

    run = {"name": name, "figures": figures, "macro_notes": macro_notes, "rows": rows, "flops": flops,
           "components": components, "tree_others": tree_others}
    text, summary = write_report(run, split, sta, registers, counts, args)
    totals = {label: sum(power) + extra for label, _, power, extra in split["groups"]}
    inserted = {label: len(names) for label, names in counts["inserted"]}
    numbers = {
        "run": name,
        "period_clk_core_ns": figures["period_clk_core_ns"],
        "total_mw": split["total"] * 1e3,
        "standard_cell_mw": split["standard"] * 1e3,
        "clock_network_mw": totals["clock network"] * 1e3,
        "registers_mw": totals["registers"] * 1e3,
        "combinational_mw": totals["combinational logic"] * 1e3,
        "macros_mw": totals["macros"] * 1e3,
        "leakage_standard_cell_mw": sum(power[2] for label, _, power, _ in split["groups"] if label != "macros") * 1e3,
        "hold_buffers": inserted["hold buffers (hold*)"],
        "clock_buffers": inserted["clock buffers and inverters"],
        "clock_gates": inserted["clock gates (ICG*)"],
        "cell_area_um2": counts["cell_area"],
        "cells_by_vt": {vt: entry[0] for vt, entry in counts["vt"].items()},
    }
    return text, summary, numbers


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of a routed layout by group.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--instances", help="power table, default RUN/power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="SS Liberty of the cells and macros")
    parser.add_argument("--spef", help="default RUN/parasitics/SS.spef")
    parser.add_argument("--duty", help="enable duty of ungated registers from the RTL probe (TSV)")
    parser.add_argument("--limits", help="sign-off limits that state the macro power (TOML)")
    parser.add_argument("--sta-command", required=True, help="command that runs one Tcl script")
    parser.add_argument("--sta-timeout", type=int, default=STA_TIMEOUT, help="seconds")
    parser.add_argument("--top", type=int, default=TOP_GROUPS, help="register groups in the top table")
    parser.add_argument("--out", required=True, help="RST report")
    parser.add_argument("--figures", help="the main figures as JSON")
    args = parser.parse_args()

    started = time.time()
    args.instances = args.instances or os.path.join(args.run, "power", "instances.tsv")
    args.spef = args.spef or os.path.join(args.run, "parasitics", "SS.spef")
    work_dir = os.path.dirname(os.path.abspath(args.out))
    partial = args.out + ".partial"

    # An old report must not stand in for a failed run.
    for path in (args.out, partial) + ((args.figures,) if args.figures else ()):
        if os.path.exists(path):
            os.remove(path)

    try:
        text, summary, numbers = build(args, work_dir)
        if args.figures:
            with open(args.figures + ".partial", "w") as out:
                json.dump(numbers, out, indent=2)
                out.write("\n")
        with open(partial, "w") as out:
            out.write(text)
        if args.figures:
            os.replace(args.figures + ".partial", args.figures)
        os.replace(partial, args.out)
    except (InputError, OSError, UnicodeDecodeError, EOFError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        print(f"power_groups: FAIL, {error}", file=sys.stderr)
        return 1
    print(summary)
    print(f"power_groups: PASS, report {args.out}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
