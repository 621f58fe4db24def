#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_budget.py
# Timing model of the block against flat port timing
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import re
import sys

from liberty import LibertyError, lookup, read_model

GROUPS = [
    ("lanes",     ["ha0_*", "ha1_*"]),
    ("migration", ["mig_*"]),
    ("register",  ["reg_*"]),
    ("scan",      ["scan_in*", "scan_out*"]),
]

# The resets are bounded by a maximum delay that ignores clock latency, which
# the model does not hold, so their recovery arcs are not compared.
UNCOMPARED = {"rst_*": "bounded by a maximum delay without clock latency, which the model does not hold"}

CHECKS = [
    ("input setup",  "input",  "max"),
    ("output setup", "output", "max"),
    ("input hold",   "input",  "min"),
    ("output hold",  "output", "min"),
]

EDGES = ("rise", "fall")


# ============================================================================
# Inputs
# ============================================================================

def read_sdc_values(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    values = {}
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["set_clock_uncertainty"]:
            match = re.fullmatch(r'set_clock_uncertainty -(setup|hold) ([0-9.]+) \[all_clocks\]', " ".join(words))
            if match is None:
                raise LibertyError(f"{path}: cannot read '{line.strip()}'")
            values[match.group(1)] = float(match.group(2))
        elif words[:1] == ["set_load"]:
            match = re.fullmatch(r'set_load ([0-9.]+) \[all_outputs\]', " ".join(words))
            if match is None:
                raise LibertyError(f"{path}: cannot read '{line.strip()}'")
            values["load"] = float(match.group(1))
    for key in ("setup", "hold", "load"):
        if key not in values:
            raise LibertyError(f"{path}: no {key} value for all clocks or outputs")
    return values


def number(text, where):
    try:
        return float(text.replace("none", "nan"))
    except ValueError:
        raise LibertyError(f"{where}: cannot read '{text}'")


def read_ports(path):
    """Clocks and ports of the flat timing report written with the views."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    clocks, ports = {}, {}
    for count, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{count}"
        values = [number(field, where) for field in fields[2:]]
        if fields[0] == "clock" and len(values) == 5:
            clocks[fields[1]] = dict(zip(["period", "early", "late", "early_slew", "late_slew"], values))
        elif fields[0] == "input" and len(values) == 12:
            ports[fields[1]] = {"direction": "input",
                                "arrival": {("max", "rise"): values[0], ("max", "fall"): values[1],
                                            ("min", "rise"): values[2], ("min", "fall"): values[3]},
                                "slew": {("max", "rise"): values[4], ("max", "fall"): values[5],
                                         ("min", "rise"): values[6], ("min", "fall"): values[7]},
                                "flat": {"max": values[8], "min": values[9]},
                                "uncredited": {"max": values[10], "min": values[11]}}
        elif fields[0] == "output" and len(values) == 8:
            ports[fields[1]] = {"direction": "output",
                                "required": {("max", "rise"): values[0], ("max", "fall"): values[1],
                                             ("min", "rise"): values[2], ("min", "fall"): values[3]},
                                "flat": {"max": values[4], "min": values[5]},
                                "uncredited": {"max": values[6], "min": values[7]}}
        else:
            raise LibertyError(f"{where}: cannot read the line")
    if not clocks or not ports:
        raise LibertyError(f"{path}: no clock or no port")
    return clocks, ports


# ============================================================================
# Margins
# ============================================================================

def port_margin(templates, arcs, port, clocks, sdc, check, side):
    """(limit, model, margin) of the worst edge of a port, or None without an arc."""
    kind = {"max": "setup_rising", "min": "hold_rising"}[side] if port["direction"] == "input" else "rising_edge"
    if port["direction"] == "output":
        chosen = [arc for arc in arcs if arc["type"] == kind and arc["early"] == (side == "min")]
    else:
        chosen = [arc for arc in arcs if arc["type"] == kind]
    if not chosen:
        return None
    if len(chosen) > 1:
        raise LibertyError(f"{check}: several {kind} arcs on one port")
    arc = chosen[0]
    clock = clocks.get(arc["related"])
    if clock is None:
        raise LibertyError(f"{check}: arc related to {arc['related']}, which the flat report lacks")

    worst = None
    for edge in EDGES:
        if port["direction"] == "input":
            table = arc["tables"].get(f"{edge}_constraint")
            arrival = port["arrival"][(side, edge)]
            if table is None or math.isnan(arrival):
                continue
            point = {"related_pin_transition": clock["early_slew" if side == "max" else "late_slew"],
                     "constrained_pin_transition": port["slew"][(side, edge)]}
            model = lookup(templates, table, point)
            if side == "max":
                limit = clock["period"] - sdc["setup"] + clock["early"] - arrival
            else:
                limit = arrival - clock["late"] - sdc["hold"]
            margin = limit - model
        else:
            table = arc["tables"].get(f"cell_{edge}")
            required = port["required"][(side, edge)]
            if table is None or math.isinf(required) or math.isnan(required):
                continue
            point = {"input_net_transition": clock["late_slew" if side == "max" else "early_slew"],
                     "total_output_net_capacitance": sdc["load"]}
            model = lookup(templates, table, point)
            if side == "max":
                limit = required - clock["late"]
                margin = limit - model
            else:
                limit = required - clock["early"]
                margin = model - limit
        if worst is None or margin < worst[2]:
            worst = (limit, model, margin)
    return worst


def compare(models, reports, sdc, tolerance):
    rows, faults, skipped = [], [], []
    for corner in models:
        templates, pins = models[corner]
        clocks, ports = reports[corner]
        for name in ports:
            if name not in pins and not any(fnmatch.fnmatchcase(name, pattern) for pattern in UNCOMPARED):
                if any(not math.isinf(value) and not math.isnan(value) for value in ports[name]["flat"].values()):
                    faults.append(f"{corner} {name}: flat timing has a path, the model has no pin")
        for group, patterns in GROUPS:
            members = [name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if not members:
                raise LibertyError(f"no port of group {group} in the flat report")
            for check, direction, side in CHECKS:
                worst, flat_worst, uncredited_worst, excess_worst = None, math.inf, math.inf, -math.inf
                for name in members:
                    port = ports[name]
                    if port["direction"] != direction:
                        continue
                    flat = port["flat"][side]
                    if math.isinf(flat) or math.isnan(flat):
                        continue
                    result = port_margin(templates, pins.get(name, []), port, clocks, sdc,
                                         f"{corner} {name} {check}", side)
                    if result is None:
                        faults.append(f"{corner} {name} {check}: flat timing has a path, the model has no arc")
                        continue
                    excess = result[2] - flat
                    if excess > tolerance:
                        faults.append(f"{corner} {name} {check}: model margin {result[2]:.1f} ps against "
                                      f"flat slack {flat:.1f} ps")
                    if worst is None or result[2] < worst[2]:
                        worst = result
                    flat_worst = min(flat_worst, flat)
                    uncredited_worst = min(uncredited_worst, port["uncredited"][side])
                    excess_worst = max(excess_worst, excess)
                if worst is None:
                    skipped.append(f"{corner} {group} {check}: no timed port")
                    continue
                rows.append({"group": group, "check": check, "corner": corner, "limit": worst[0],
                             "model": worst[1], "margin": worst[2], "flat": flat_worst,
                             "uncredited": uncredited_worst, "excess": worst[2] - flat_worst,
                             "port_excess": excess_worst})
                if worst[2] - flat_worst > tolerance:
                    faults.append(f"{corner} {group} {check}: model margin {worst[2]:.1f} ps against "
                                  f"flat slack {flat_worst:.1f} ps")
    return rows, faults, skipped


# ============================================================================
# Tables
# ============================================================================

def simple_table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda row: ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule]
                     + [line(row) for row in rows] + [rule, ""])


def ps(value):
    return f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the block's timing model with flat port timing")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--ports", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--title", default="Model against budgets")
    args = parser.parse_args()

    try:
        liberty = dict(item.split("=", 1) for item in args.liberty)
        flat = dict(item.split("=", 1) for item in args.ports)
        if set(liberty) != set(flat):
            raise LibertyError("the corners of the models and of the flat reports differ")
        sdc = read_sdc_values(args.sdc)
        models = {corner: read_model(path) for corner, path in liberty.items()}
        reports = {corner: read_ports(path) for corner, path in flat.items()}
        rows, faults, skipped = compare(models, reports, sdc, args.tolerance)
    except (LibertyError, ValueError) as error:
        print(f"model_budget: FAIL, {error}", file=sys.stderr)
        return 1

    header = ["Ports", "Check", "Corner", "Limit (ps)", "Model (ps)", "Margin (ps)", "Flat (ps)",
              "Excess (ps)"]
    binding = [row for row in rows if (row["corner"] == "SS") == row["check"].endswith("setup")]
    other = [row for row in rows if row not in binding]
    for title, chosen in ((f"{args.title}, setup at SS and hold at FF", binding),
                          (f"{args.title}, setup at FF and hold at SS", other)):
        print(simple_table(title, header, [
            [row["group"], row["check"], row["corner"], ps(row["limit"]), ps(row["model"]), ps(row["margin"]),
             ps(row["flat"]), ps(row["excess"])] for row in chosen]))

    credit = max(row["flat"] - row["uncredited"] for row in rows)
    pessimism = max(row["flat"] - row["margin"] for row in rows)
    pessimism_uncredited = max(row["uncredited"] - row["margin"] for row in rows)
    worst = max(rows, key=lambda row: row["excess"])
    worst_port = max(row["port_excess"] for row in rows)
    print(f"model_budget: {len(rows)} rows, excess at most {worst['excess']:+.1f} ps "
          f"({worst['group']} {worst['check']} at {worst['corner']}), {worst_port:+.1f} ps on a single port, "
          f"tolerance {args.tolerance:.1f} ps")
    print(f"model_budget: the model is pessimistic by up to {pessimism:.1f} ps against flat timing, and by up to "
          f"{pessimism_uncredited:.1f} ps against flat timing without the reconvergence credit "
          f"(credit up to {credit:.1f} ps)")
    for line in skipped:
        print(f"model_budget: skipped, {line}")
    for pattern, reason in UNCOMPARED.items():
        print(f"model_budget: not compared, {pattern}: {reason}")
    if faults:
        for fault in faults[:20]:
            print(f"model_budget: {fault}", file=sys.stderr)
        print(f"model_budget: FAIL, {len(faults)} rows or ports where the model is more than "
              f"{args.tolerance:.1f} ps more optimistic than flat timing", file=sys.stderr)
        return 1
    print("model_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
