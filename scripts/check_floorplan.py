#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin and scan targets of the placed block
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.05
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
CHAINS = 8
CHAIN_SPREAD = 1
TOP_SIGNAL_LAYER = 7
TRACKER_MASTER = "fakeram7_2048x39"
UPRIGHT = {"N", "FN"}
PIN_EDGES = [
    (r"^ha\d_", "W"),
    (r"^mig_", "E"),
    (r"^reg_", "S"),
    (r"^clk_", "S"),
    (r"^rst_", "S"),
    (r"^scan_", "S"),
]
CLOCK_CORNER_UM = 40.0

# The die of the outline frozen with the RTL, which every release keeps
DIE_UM = (305.856, 236.25)


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no PINS section")
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append(("SOFT" in match.group(1), tuple(int(v) for v in match.groups()[1:])))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no NETS section")
    design["wire_layers"] = {}
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", entry)
        connections = entry[:routing.start()] if routing else entry
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
        if routing:
            layers = re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(M\d+)", entry[routing.start():])
            design["wire_layers"][match.group(1)] = set(layers)

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    return design


# ============================================================================
# Checks
# ============================================================================

def core_box(design):
    if not design["rows"]:
        raise CheckError("no placement rows")
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    return x0, y0, x1, y1


def check_outline(design, sizes, classes, settings, failures):
    units = design["units"]
    x0, y0, x1, y1 = core_box(design)
    row_height = float(settings["row_height"])
    width = (x1 - x0) / units
    height = (y1 - y0) / units + row_height
    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"core aspect {aspect:.3f}, not {ASPECT} +- {ASPECT_TOLERANCE}")

    dx0, dy0, dx1, dy1 = design["die"]
    die = ((dx1 - dx0) / units, (dy1 - dy0) / units)
    if any(abs(size - frozen) > 0.001 for size, frozen in zip(die, DIE_UM)):
        failures.append(f"die {die[0]:.3f} by {die[1]:.3f} um, not the frozen {DIE_UM[0]} by {DIE_UM[1]} um")

    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if "WELLTAP" in classes.get(master, ""):
            continue
        w, h = sizes[master]
        area += w * h
    utilization = area / (width * height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"floorplan utilization {utilization:.3f}, not {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    return width, height, utilization


def check_macros(design, sizes, classes, settings, failures):
    units = design["units"]
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in design["components"].items() if classes.get(c["master"]) == "BLOCK"}
    if len(macros) < 22:
        failures.append(f"{len(macros)} macros, expected 22 or 24")
    row_height = int(round(float(settings["row_height"]) * units))
    keep_out = int(round(halo * units))
    for name, component in macros.items():
        if component["place"] is None:
            failures.append(f"macro {name} is not placed")
            continue
        x, y, orient = component["place"]
        if component["master"] == TRACKER_MASTER and orient not in UPRIGHT:
            failures.append(f"tracker macro {name} is {orient}, not upright (N or FN)")
        if component["halo"] is None or min(component["halo"]) < keep_out:
            failures.append(f"macro {name} has no halo of {halo} um")
        w, h = sizes[component["master"]]
        bx0, by0 = x - keep_out, y - keep_out
        bx1, by1 = x + int(round(w * units)) + keep_out, y + int(round(h * units)) + keep_out
        for rx0, ry, rx1 in design["rows"]:
            if rx0 < bx1 and rx1 > bx0 and ry < by1 and ry + row_height > by0:
                failures.append(f"a row lies inside the keep-out of macro {name}")
                break
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    if not soft:
        failures.append("no soft blockage at any channel mouth")
    return len(macros), len(soft)


def check_pins(design, failures):
    units = design["units"]
    dx0, dy0, dx1, dy1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        edges = {"W": x - dx0, "E": dx1 - x, "S": y - dy0, "N": dy1 - y}
        edge = min(edges, key=edges.get)
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            failures.append(f"pin {name} has no edge in the pin table")
        elif edge != wanted:
            failures.append(f"pin {name} is on the {edge} edge, not {wanted}")
        layer = re.match(r"M(\d+)$", pin["layer"] or "")
        if not layer or int(layer.group(1)) > TOP_SIGNAL_LAYER:
            failures.append(f"pin {name} is on {pin['layer']}, above M{TOP_SIGNAL_LAYER}")
    clock = design["pins"].get("clk_core")
    if clock and clock["place"] and (clock["place"][0] - dx0) / units > CLOCK_CORNER_UM:
        failures.append(f"clk_core lies {(clock['place'][0] - dx0) / units:.1f} um from the south-west corner")


def check_wires(design, failures):
    # Signal and clock wires as routed; supply nets are SPECIALNETS.
    routed = design["wire_layers"]
    if not routed:
        failures.append("the routed DEF has no signal wires")
        return 0
    above = sorted(net for net, layers in routed.items()
                   if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers))
    if above:
        failures.append(f"{len(above)} nets have wire above M{TOP_SIGNAL_LAYER}, such as {above[0]}")
    unrouted = sorted(net for net, connections in design["nets"].items()
                      if len(connections) > 1 and net not in routed)
    if unrouted:
        failures.append(f"{len(unrouted)} nets with two or more pins have no wire, such as {unrouted[0]}")
    return len(routed)


def check_layers(settings, failures):
    for key in ("signal_layers", "clock_layers"):
        match = re.match(r"^M(\d+)-M(\d+)$", settings.get(key, ""))
        if not match:
            failures.append(f"setting {key} is not a range of metal layers")
        elif int(match.group(1)) < 1 or int(match.group(2)) > TOP_SIGNAL_LAYER:
            failures.append(f"setting {key} = {settings[key]} leaves M1 to M{TOP_SIGNAL_LAYER}")


PASS_THROUGH = {"BUF": "Y", "INV": "Y", "CKINV": "Y", "HB": "Y", "DLL": "Q"}


def pass_through_pin(master):
    for prefix, pin in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pin
    return None


def scan_loads(design, net_of_pin, net):
    # Scan data pins and ports behind a net, through buffers, inverters and
    # lockup latches that repair or stitching put in.
    found, ports, seen, queue = [], [], set(), [net]
    while queue:
        net = queue.pop()
        if net in seen or net not in design["nets"]:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                ports.append(pin)
            elif pin == "SI":
                found.append(inst)
            elif pin in ("A", "D"):
                out_pin = pass_through_pin(design["components"][inst]["master"])
                if out_pin and (inst, out_pin) in net_of_pin:
                    queue.append(net_of_pin[(inst, out_pin)])
    return found, ports


SPARE_FLOP = re.compile(r"^spare_g\d{3}_dff_\d+$")


def check_chains(design, failures, spread=CHAIN_SPREAD):
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net
    # Spare flip-flops stay off the chains; the spare check holds their pins.
    spares = {name for name in design["components"] if SPARE_FLOP.match(name)}
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")} - spares
    lengths = []
    visited = set()
    for k in range(CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{k}]"))
        if net is None:
            failures.append(f"scan_in[{k}] drives no net")
            continue
        length = 0
        ended = False
        while net is not None:
            found, ports = scan_loads(design, net_of_pin, net)
            if f"scan_out[{k}]" in ports:
                ended = not found
                if found:
                    failures.append(f"chain {k} goes on past scan_out[{k}]")
                break
            if len(found) != 1:
                failures.append(f"chain {k} forks or stops after {length} flops ({len(found)} scan loads)")
                break
            inst = found[0]
            if inst in visited:
                failures.append(f"chain {k} meets flop {inst} a second time")
                break
            visited.add(inst)
            length += 1
            net = net_of_pin.get((inst, "QN"))
        if not ended:
            failures.append(f"chain {k} does not reach scan_out[{k}]")
        lengths.append(length)
    if visited & spares:
        failures.append(f"{len(visited & spares)} spare flops are on a chain, such as {sorted(visited & spares)[0]}")
    missing = flops - visited
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > spread:
        failures.append(f"chains are not balanced: {lengths}")
    return lengths


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--routed", help="DEF written after routing")
    parser.add_argument("--no-chains", action="store_true", help="placed before the scan chains are stitched")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--chain-spread", type=int, default=CHAIN_SPREAD,
                        help="largest difference of chain lengths, wider after an ECO")
    args = parser.parse_args()

    try:
        lefs = args.lef
        if not lefs:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise CheckError("FLOW_HOME is not set and no LEF was named")
            lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
        sizes, classes = read_lef_sizes(lefs)
        settings = read_settings(args.settings)
        for key in ("row_height", "macro_halo", "signal_layers", "clock_layers"):
            if key not in settings:
                raise CheckError(f"setting {key} is missing from {args.settings}")

        failures = []
        floorplan = read_def(args.floorplan)
        width, height, utilization = check_outline(floorplan, sizes, classes, settings, failures)
        macros, soft = check_macros(floorplan, sizes, classes, settings, failures)
        check_pins(floorplan, failures)
        check_layers(settings, failures)

        placed = read_def(args.placed)
        check_macros(placed, sizes, classes, settings, failures)
        check_pins(placed, failures)
        lengths = [] if args.no_chains else check_chains(placed, failures, args.chain_spread)

        routed_nets = None
        if args.routed:
            routed = read_def(args.routed)
            check_macros(routed, sizes, classes, settings, failures)
            check_pins(routed, failures)
            routed_lengths = check_chains(routed, failures, args.chain_spread)
            if routed_lengths != lengths:
                failures.append(f"routed chains {routed_lengths} differ from placed {lengths}")
            routed_nets = check_wires(routed, failures)
    except (CheckError, OSError, KeyError, AttributeError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        print("CHECK FAIL")
        return 2

    print(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, utilization {utilization:.3f}")
    print(f"{macros} macros, {soft} soft blockages, chains {lengths}")
    if routed_nets is not None:
        print(f"routed: {routed_nets} nets with wire")
    for failure in failures:
        print(f"fail: {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
