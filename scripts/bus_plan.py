#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bus_plan.py
# Bus plan against the routed block
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

# Scan pins are not part of any bus: the chains are stitched by location and
# cross every unit boundary.
SCAN_PINS = {"SI", "SE"}

# A path may pass at most this many registers between its ends before the
# search gives up on it.
STATION_DEPTH = 2


class InputError(Exception):
    pass


# ============================================================================
# Names
# ============================================================================

def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    head = plain(name).split(".", 1)
    return head[0] if len(head) == 2 else "top"


def pattern_regex(patterns):
    # Only '*' is a wildcard, because index brackets are part of the names.
    parts = ["^" + ".*".join(re.escape(piece) for piece in pattern.split("*")) + "$"
             for pattern in patterns]
    return re.compile("|".join(parts))


# ============================================================================
# Plan tables
# ============================================================================

def simple_table(lines, caption):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == f".. table:: {caption}":
            start = index
            break
    if start is None:
        raise InputError(f"plan has no table '{caption}'")

    borders = []
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            if len(borders) >= 3:
                break
            continue
        if not line.startswith(" "):
            break
        if re.fullmatch(r"\s*=[= ]*", line):
            borders.append(line)
            continue
        if len(borders) == 2:
            rows.append(line)
    if len(borders) < 3:
        raise InputError(f"table '{caption}' is not a simple table")

    spans = [match.span() for match in re.finditer(r"=+", borders[0])]
    table = []
    for row in rows:
        cells = []
        for index, (begin, end) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(row)
            cells.append(row[begin:stop].strip())
        if cells[0]:
            table.append(cells)
        elif table:
            # continuation line of the row above
            table[-1] = [f"{old} {new}".strip() for old, new in zip(table[-1], cells)]
    return table


def read_plan(path):
    if not os.path.isfile(path):
        raise InputError(f"plan {path} not found")
    lines = open(path).read().splitlines()

    buses = {}
    for name, bits, driving, receiving in simple_table(lines, "Bus ends"):
        buses[name] = {
            "name": name,
            "bits": bits,
            "driving": re.findall(r"``([^`]+)``", driving),
            "receiving": re.findall(r"``([^`]+)``", receiving),
        }
        if not buses[name]["driving"] or not buses[name]["receiving"]:
            raise InputError(f"bus '{name}' has no instance patterns")

    for cells in simple_table(lines, "Bus plan"):
        name, length, layers, pitch, stations, cycle = cells
        if name not in buses:
            raise InputError(f"bus '{name}' is planned but has no ends")
        if stations == "none":
            count = 0
        elif stations.split()[0].isdigit():
            count = int(stations.split()[0])
        else:
            raise InputError(f"bus '{name}': stations '{stations}' is neither none nor a count")
        buses[name].update(length=length, layers=layers, stations=count, cycle=cycle)

    for bus in buses.values():
        if "stations" not in bus:
            raise InputError(f"bus '{bus['name']}' has ends but no plan row")
        lengths = [int(value) for value in re.findall(r"\d+", bus["length"])]
        if not lengths:
            raise InputError(f"bus '{bus['name']}': length '{bus['length']}' has no figure")
        bus["longest"] = max(lengths)

    text = " ".join(lines)
    found = re.search(r"may\s+exceed\s+its\s+planned\s+length\s+by\s+at\s+most\s+(\d+)\s*%", text)
    if not found:
        raise InputError("plan states no span tolerance")
    return list(buses.values()), int(found.group(1)) / 100.0


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    layers = []
    vias = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        master = None
        pin = None
        via = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and master is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
                layer = None
            elif key == "VIA" and len(words) >= 2 and master is None:
                via = words[1]
                vias[via] = []
            elif key == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif key == "END" and via is not None and len(words) == 2 and words[1] == via:
                via = None
            elif key == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                layer = None
            elif master is not None and key == "CLASS" and pin is None:
                master["class"] = words[1]
            elif master is not None and key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "center": None}
                master["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "RECT" and pin["center"] is None:
                x0, y0, x1, y1 = map(float, words[1:5])
                pin["center"] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif key == "END" and pin is not None and len(words) == 2 and words[1] in master["pins"]:
                pin = None
            elif key == "END" and master is not None and len(words) == 2 and words[1] == master["name"]:
                master = None
    if not layers:
        raise InputError("no routing layers in the LEF files")
    return layers, vias, masters


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"Liberty {path} not found")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is None:
                    cell = {"sequential": False, "clock_pins": set(), "functions": {}, "inputs": []}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    if re.match(r"(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(", text):
                        cell["sequential"] = True
                    match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif pin is not None:
                        if re.match(r"clock\s*:\s*true", text):
                            cell["clock_pins"].add(pin)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            cell["functions"][pin] = match.group(1).replace(" ", "")
                        if re.match(r"direction\s*:\s*input", text):
                            cell["inputs"].append(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise InputError("no cells in the Liberty files")

    kinds = {}
    for name, cell in cells.items():
        if cell["sequential"]:
            kinds[name] = "register"
        elif len(cell["functions"]) == 1 and len(cell["inputs"]) == 1:
            function = next(iter(cell["functions"].values()))
            source = cell["inputs"][0]
            if function == source:
                kinds[name] = "buffer"
            elif function in (f"!{source}", f"(!{source})"):
                kinds[name] = "inverter"
            else:
                kinds[name] = "logic"
        else:
            kinds[name] = "logic"
    clock_pins = {name: cell["clock_pins"] for name, cell in cells.items()}
    return kinds, clock_pins


# ============================================================================
# DEF
# ============================================================================

def def_statements(handle, first_line):
    # Statements of a DEF section, from '-' to ';', as word lists.
    words = []
    for line in handle:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []
    raise InputError(f"DEF section {first_line.strip()} has no END")


def wire_lengths(words, start, layer_index, vias, dbu):
    # Length per layer of one net's routing, and every layer it touches.
    lengths = defaultdict(float)
    touched = set()
    layer = None
    last = None
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word in ("+", ";"):
            break
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            touched.add(layer)
            last = None
            index += 2
            continue
        if word == "(":
            x = words[index + 1]
            y = words[index + 2]
            close = words.index(")", index)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and layer is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            x, y = words[index + 2], words[index + 3]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            index = close + 1
            continue
        if word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in vias:
            metals = [name for name in vias[word] if name in layer_index]
            touched.update(metals)
            others = [name for name in metals if name != layer]
            if others:
                layer = others[0]
            index += 1
            continue
        raise InputError(f"unparsed routing word '{word}'")
    return lengths, touched


def read_def(path, layers, vias):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    layer_index = {name: index for index, name in enumerate(layers)}
    vias = {name: list(metals) for name, metals in vias.items()}
    dbu = None
    components = {}
    nets = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("VIAS "):
                for words in def_statements(handle, line):
                    if "+ LAYERS" in " ".join(words):
                        at = words.index("LAYERS")
                        vias[words[1]] = words[at + 1:at + 4]
                    else:
                        vias[words[1]] = [w for w in words if w in layer_index]
                sections.add("VIAS")
            elif line.startswith("COMPONENTS "):
                for words in def_statements(handle, line):
                    name, master = words[1], words[2]
                    location = None
                    orient = "N"
                    for key in ("PLACED", "FIXED", "COVER"):
                        if key in words:
                            at = words.index(key)
                            location = (int(words[at + 2]), int(words[at + 3]))
                            orient = words[at + 5]
                    components[name] = (master, location, orient)
                sections.add("COMPONENTS")
            elif line.startswith("NETS "):
                if dbu is None:
                    raise InputError("DEF has no distance units before NETS")
                for words in def_statements(handle, line):
                    name = words[1]
                    pins = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pins.append((words[index + 1], words[index + 2]))
                        index = words.index(")", index) + 1
                    use = "SIGNAL"
                    lengths, touched = {}, set()
                    while index < len(words):
                        if words[index] == "USE":
                            use = words[index + 1]
                        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+":
                            lengths, touched = wire_lengths(words, index, layer_index, vias, dbu)
                        index += 1
                    nets[name] = {"pins": pins, "use": use, "lengths": dict(lengths), "touched": touched}
                sections.add("NETS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise InputError(f"DEF {path} has no {section} section")
    if not any(net["lengths"] for net in nets.values()):
        raise InputError(f"DEF {path} holds no routed wires")
    return dbu, components, nets


# ============================================================================
# Netlist graph
# ============================================================================

class Design:
    def __init__(self, dbu, components, nets, masters, kinds, clock_pins):
        self.dbu = dbu
        self.components = components
        self.nets = nets
        self.masters = masters
        self.kinds = kinds
        self.clock_pins = clock_pins
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net_name, net in nets.items():
            if net["use"] not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
                continue
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    continue
                master = components[inst][0]
                pin_def = masters[master]["pins"].get(pin)
                if pin_def is None:
                    raise InputError(f"pin {master}/{pin} not in the LEF")
                if pin_def["direction"] == "OUTPUT":
                    self.driver[net_name] = (inst, pin)
                    self.outputs[inst].append(net_name)
                else:
                    self.loads[net_name].append((inst, pin))
                    self.inputs[inst].append((pin, net_name))

    def kind(self, inst):
        master = self.components[inst][0]
        if self.masters[master]["class"] == "BLOCK":
            return "register"
        return self.kinds.get(master, "logic")

    def is_data_pin(self, inst, pin):
        master = self.components[inst][0]
        return pin not in SCAN_PINS and pin not in self.clock_pins.get(master, set())

    def pin_location(self, inst, pin):
        master_name, origin, orient = self.components[inst]
        master = self.masters[master_name]
        width, height = master["size"]
        center = master["pins"].get(pin, {}).get("center") or (width / 2, height / 2)
        x, y = center
        if orient in ("FN", "S"):
            x = width - x
        if orient in ("FS", "S"):
            y = height - y
        return origin[0] / self.dbu + x, origin[1] / self.dbu + y


# ============================================================================
# Bus search
# ============================================================================

def trace_group(design, sources, sinks, hosts):
    # Nets on paths from the sources to the sinks, with at most
    # STATION_DEPTH registers between them. Only a register of a host unit
    # can be a station, because a path through a third unit's register is
    # two buses.
    def passes(inst):
        return unit_of(inst) in hosts

    ahead = {}
    queue = deque()
    for inst in sources:
        for net in design.outputs[inst]:
            ahead[net] = 0
            queue.append(net)
    while queue:
        net = queue.popleft()
        depth = ahead[net]
        for inst, pin in design.loads[net]:
            if design.kind(inst) == "register":
                if inst in sources or inst in sinks or not design.is_data_pin(inst, pin):
                    continue
                if depth >= STATION_DEPTH or not passes(inst):
                    continue
                step = depth + 1
            else:
                step = depth
            for out in design.outputs[inst]:
                if out not in ahead or ahead[out] > step:
                    ahead[out] = step
                    queue.append(out)

    behind = {}
    queue = deque()
    for inst in sinks:
        for pin, net in design.inputs[inst]:
            if design.is_data_pin(inst, pin) and net in ahead:
                behind[net] = 0
                queue.append(net)
    while queue:
        net = queue.popleft()
        depth = behind[net]
        if net not in design.driver:
            continue
        inst, _ = design.driver[net]
        register = design.kind(inst) == "register"
        if register:
            if inst in sources or inst in sinks or depth >= STATION_DEPTH or not passes(inst):
                continue
            step = depth + 1
        else:
            step = depth
        for pin, source_net in design.inputs[inst]:
            if register and not design.is_data_pin(inst, pin):
                continue
            if source_net not in ahead:
                continue
            if source_net not in behind or behind[source_net] > step:
                behind[source_net] = step
                queue.append(source_net)

    return {net for net in behind if ahead[net] + behind[net] <= STATION_DEPTH}


def trace_bus(design, bus, registers):
    # A bus is every path from a driving register to a receiving register of
    # another unit, so each unit's driving registers are traced on their own.
    driving = pattern_regex(bus["driving"])
    receiving = pattern_regex(bus["receiving"])
    groups = defaultdict(set)
    for inst in registers:
        if driving.match(plain(inst)):
            groups[unit_of(inst)].add(inst)
    receivers = {inst for inst in registers if receiving.match(plain(inst))}

    result = {"nets": set(), "driving_pins": set(), "receiving_pins": set(),
              "repeaters": set(), "logic": set(), "stations": set(),
              "starts": set(), "ends": set(), "span": (0.0, None, None)}
    for unit, sources in sorted(groups.items()):
        sinks = {inst for inst in receivers if unit_of(inst) != unit}
        hosts = {unit, "top"} | {unit_of(inst) for inst in sinks}
        nets = trace_group(design, sources, sinks, hosts)
        if not nets:
            continue
        result["nets"] |= nets
        for net in nets:
            inst, pin = design.driver[net]
            kind = design.kind(inst)
            if inst in sources:
                result["driving_pins"].add((inst, pin))
                result["starts"].add(inst)
            elif kind == "register":
                result["stations"].add(inst)
            elif kind in ("buffer", "inverter"):
                result["repeaters"].add(inst)
            else:
                result["logic"].add(inst)
            for load, load_pin in design.loads[net]:
                if load in sinks and design.is_data_pin(load, load_pin):
                    result["receiving_pins"].add((load, load_pin))
                    result["ends"].add(load)
        span = bus_span(design, sources, nets, sinks)
        if span[0] > result["span"][0]:
            result["span"] = span

    # A repeater drives bus nets only, so a buffer that also feeds the
    # source's own logic is counted as logic.
    for inst in list(result["repeaters"]):
        if not all(net in result["nets"] for _, net in design.inputs[inst]):
            result["repeaters"].discard(inst)
            result["logic"].add(inst)

    layers = defaultdict(float)
    for net in result["nets"]:
        for layer, length in design.nets[net]["lengths"].items():
            layers[layer] += length
    result["layers"] = dict(layers)
    return result


def bus_span(design, sources, nets, sinks):
    # Longest placed distance from a driving pin to a receiving pin it reaches.
    longest = (0.0, None, None)
    for net_out in nets:
        inst, pin = design.driver[net_out]
        if inst not in sources:
            continue
        start = design.pin_location(inst, pin)
        seen = set()
        queue = deque([net_out])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in design.loads[net]:
                if load in sinks and design.is_data_pin(load, load_pin):
                    end = design.pin_location(load, load_pin)
                    distance = abs(end[0] - start[0]) + abs(end[1] - start[1])
                    if distance > longest[0]:
                        longest = (distance, inst, load)
                    continue
                queue.extend(out for out in design.outputs[load] if out in nets)
    return longest


# ============================================================================
# Unplanned connections
# ============================================================================

def long_connections(design, registers, threshold):
    # Register-to-register connections between different units that span
    # more than the threshold.
    found = []
    for inst in registers:
        unit = unit_of(inst)
        for out in design.outputs[inst]:
            start = design.pin_location(inst, design.driver[out][1])
            seen = set()
            queue = deque([out])
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in design.loads[net]:
                    if design.kind(load) == "register":
                        if not design.is_data_pin(load, pin) or unit_of(load) == unit:
                            continue
                        end = design.pin_location(load, pin)
                        distance = abs(end[0] - start[0]) + abs(end[1] - start[1])
                        if distance > threshold:
                            found.append((inst, load, distance))
                        continue
                    queue.extend(design.outputs[load])
    return found


# ============================================================================
# Timing
# ============================================================================

def grade_name(grade):
    return f"{int(grade) // 1000} GHz" if int(grade) % 1000 == 0 else f"{grade} MHz"


def bus_timing(command, traced, work_dir, environment, grade):
    paths_file = os.path.join(work_dir, "bus_paths.txt")
    slack_file = os.path.join(work_dir, f"bus_slack.{grade}.txt")
    with open(paths_file, "w") as out:
        for name, result in traced.items():
            starts = sorted(result["starts"] | result["stations"])
            ends = sorted(result["ends"] | result["stations"])
            out.write("bus " + name.replace(" ", "_") + "\n")
            out.write("from " + " ".join(starts) + "\n")
            out.write("through " + " ".join(sorted(result["nets"])) + "\n")
            out.write("to " + " ".join(ends) + "\n")
    if os.path.exists(slack_file):
        os.remove(slack_file)

    # The constraints take the core period and the edge budgets from GRADE.
    env = {key: value for key, value in os.environ.items() if not key.startswith("BUS_PLAN_")}
    env.update(environment, BUS_PLAN_PATHS=paths_file, BUS_PLAN_SLACK=slack_file, STAGE_DIR=work_dir,
               GRADE=grade)
    log = os.path.join(work_dir, f"bus_timing.{grade}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bus_plan.tcl")
    with open(log, "w") as handle:
        status = subprocess.run(command.split() + [script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise InputError(f"timing run at {grade_name(grade)} failed with status {status}, see {log}")
    if not os.path.isfile(slack_file):
        raise InputError(f"timing run at {grade_name(grade)} wrote no slack, see {log}")

    slacks = {}
    for line in open(slack_file):
        words = line.split()
        if len(words) >= 2 and words[0] != "parasitics":
            slacks[words[0].replace("_", " ")] = words[1:]
        elif words and words[0] == "parasitics":
            slacks["parasitics"] = " ".join(words[1:])
    for name in traced:
        if name not in slacks:
            raise InputError(f"timing run at {grade_name(grade)} gave no slack for bus '{name}'")
    return slacks


# ============================================================================
# As-built table
# ============================================================================

def layer_text(layers, order):
    total = sum(layers.values())
    if total == 0:
        return "none"
    parts = []
    for layer in order:
        length = layers.get(layer, 0.0)
        if length >= 0.5:
            parts.append(f"{layer} {length:.0f}")
    return " ".join(parts)


def write_table(path, run_name, rows, source_note, grades):
    headers = ["Bus", "Driving pins", "Span (um)", "Planned (um)", "Wire per layer (um)",
               "Repeaters", "Stations"] + [f"Slack SS {grade_name(grade)} (ps)" for grade in grades]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    border = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(path, "w") as out:
        out.write(f".. As built from {run_name}; {source_note}.\n\n")
        out.write(".. table:: Buses as built\n\n")
        out.write("   " + border + "\n")
        out.write("   " + line(headers) + "\n")
        out.write("   " + border + "\n")
        for row in rows:
            out.write("   " + line(row) + "\n")
        out.write("   " + border + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the bus plan against a routed DEF.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--timing-command", required=True)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--threshold", type=float, default=100.0)
    parser.add_argument("--run-name", default="")
    parser.add_argument("--grade", action="append", required=True,
                        help="speed grade in MHz whose constraints time the buses, once for each grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for grade in args.grade:
        if not grade.isdigit() or int(grade) == 0:
            parser.error(f"grade {grade} is not a frequency in MHz")

    work_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work_dir, exist_ok=True)

    # An old table must not stand in for a run that cannot finish.
    if os.path.exists(args.out):
        os.remove(args.out)
    run_name = args.run_name
    if not run_name and os.path.isfile(args.def_file):
        written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(args.def_file)))
        run_name = f"{os.path.relpath(args.def_file)} of {written}"

    try:
        buses, tolerance = read_plan(args.plan)
        layers, vias, masters = read_lef(args.lef)
        if args.top_layer not in layers:
            raise InputError(f"layer {args.top_layer} not in the LEF")
        kinds, clock_pins = read_liberty(args.liberty)
        dbu, components, nets = read_def(args.def_file, layers, vias)
        for inst, (master, location, _) in components.items():
            if master not in masters:
                raise InputError(f"master {master} of {inst} not in the LEF")
            if location is None:
                raise InputError(f"instance {inst} is not placed")
        design = Design(dbu, components, nets, masters, kinds, clock_pins)
    except (InputError, OSError, ValueError, IndexError, KeyError, EOFError) as error:
        print(f"bus_plan: cannot run: {error}")
        return 2

    mismatches = []

    # signal layers
    allowed = set(layers[:layers.index(args.top_layer) + 1])
    high = defaultdict(int)
    for name, net in nets.items():
        for layer in net["touched"] - allowed:
            high[layer] += 1
    for layer, count in sorted(high.items()):
        mismatches.append(f"{count} nets have wire on {layer}, above {args.top_layer}")

    # planned buses
    instances = list(design.outputs.keys() | design.inputs.keys())
    registers = [inst for inst in instances if design.kind(inst) == "register"]
    traced = {}
    for bus in buses:
        result = trace_bus(design, bus, registers)
        if not result["nets"]:
            mismatches.append(f"bus '{bus['name']}' not found: no path from "
                              f"{' '.join(bus['driving'])} to {' '.join(bus['receiving'])}")
            continue
        if len(result["stations"]) > 0 and bus["stations"] == 0:
            sample = ", ".join(sorted(plain(inst) for inst in result["stations"])[:4])
            mismatches.append(f"bus '{bus['name']}' has {len(result['stations'])} stations "
                              f"that the plan does not have ({sample})")
        elif len(result["stations"]) > bus["stations"]:
            mismatches.append(f"bus '{bus['name']}' has {len(result['stations'])} stations, "
                              f"planned {bus['stations']}")
        traced[bus["name"]] = result

    # unplanned connections
    covered = []
    for bus in buses:
        covered.append((pattern_regex(bus["driving"]), pattern_regex(bus["receiving"])))
    unplanned = defaultdict(lambda: [0, 0.0])
    for source, sink, distance in long_connections(design, registers, args.threshold):
        if any(driving.match(plain(source)) and receiving.match(plain(sink))
               for driving, receiving in covered):
            continue
        key = (unit_of(source), unit_of(sink))
        unplanned[key][0] += 1
        unplanned[key][1] = max(unplanned[key][1], distance)
    for (source, sink), (count, distance) in sorted(unplanned.items()):
        mismatches.append(f"unplanned bus {source} to {sink}: {count} connections, "
                          f"up to {distance:.0f} um")

    for text in mismatches:
        print(f"bus_plan: mismatch: {text}")

    # timing
    environment = {"BUS_PLAN_DEF": os.path.abspath(args.def_file)}
    if args.spef:
        if not os.path.isfile(args.spef):
            print(f"bus_plan: cannot run: SPEF {args.spef} not found")
            return 2
        environment["BUS_PLAN_SPEF"] = os.path.abspath(args.spef)
    slacks = {}
    try:
        for grade in args.grade:
            slacks[grade] = bus_timing(args.timing_command, traced, work_dir, environment, grade) if traced else {}
    except InputError as error:
        print(f"bus_plan: cannot run: {error}")
        return 2

    for grade in args.grade:
        for name, slack in slacks[grade].items():
            if name in traced and slack[0] == "unconstrained":
                mismatches.append(f"bus '{name}' has no timed path at {grade_name(grade)}")
                print(f"bus_plan: mismatch: {mismatches[-1]}")

    rows = []
    for bus in buses:
        name = bus["name"]
        if name not in traced:
            rows.append([name, "0", "", bus["length"], "missing", "", ""] + [""] * len(args.grade))
            continue
        result = traced[name]
        rows.append([
            name,
            str(len(result["driving_pins"])),
            f"{result['span'][0]:.0f}",
            bus["length"],
            layer_text(result["layers"], layers),
            str(len(result["repeaters"])),
            str(len(result["stations"])) if result["stations"] else "none",
        ] + [slacks[grade][name][0] for grade in args.grade])
        bound = bus["longest"] * (1.0 + tolerance)
        if result["span"][0] > bound:
            mismatches.append(f"bus '{name}' spans {result['span'][0]:.0f} um, over its planned "
                              f"{bus['length']} um by more than {tolerance:.0%} ({bound:.0f} um)")
            print(f"bus_plan: mismatch: {mismatches[-1]}")
        print(f"bus {name}: {len(result['driving_pins'])} driving pins, "
              f"{len(result['receiving_pins'])} receiving pins, {len(result['nets'])} nets, "
              f"span {result['span'][0]:.0f} um "
              f"({plain(result['span'][1] or '')} to {plain(result['span'][2] or '')}), "
              f"{len(result['repeaters'])} repeaters, {len(result['logic'])} logic cells, "
              f"{len(result['stations'])} stations")
        for grade in args.grade:
            print(f"  slack at {grade_name(grade)}: {' '.join(slacks[grade][name])}")

    notes = sorted({slacks[grade].get("parasitics", "no timing") for grade in args.grade})
    write_table(args.out, run_name, rows, ", ".join(notes), args.grade)
    print(f"bus_plan: table written to {args.out}")

    if mismatches:
        print(f"bus_plan: FAIL, {len(mismatches)} mismatches")
        return 1
    print("bus_plan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
