#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_derate.py
# Derates on the delay arcs of the timing model
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from liberty import LibertyError, group_end, groups

# The model writer scales the timing checks by the derates of the
# constraints, but leaves the clock-to-output and clock tree arcs at their
# underated delays. Every cell and wire on those paths carries the same
# derate, so each of their tables scales by it exactly.
LATE_TYPES = {"rising_edge", "falling_edge", "max_clock_tree_path"}
EARLY_TYPES = {"min_clock_tree_path"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "removal_rising", "min_pulse_width", "minimum_period"}
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."


# ============================================================================
# Derates of the constraints
# ============================================================================

def read_derates(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    factors = {}
    others = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words[:1] != ["set_timing_derate"]:
            continue
        match = re.fullmatch(r'set_timing_derate (-early|-late) +([0-9.]+) +(-cell_delay|-net_delay)( +\S.*)?',
                             " ".join(words))
        if match is None:
            raise LibertyError(f"{path}: cannot read '{line.strip()}'")
        if match.group(4):
            others.append(line.strip())
            continue
        factors[(match.group(1)[1:], match.group(3)[1:])] = float(match.group(2))
    derates = {}
    for side in ("early", "late"):
        cell, net = factors.get((side, "cell_delay")), factors.get((side, "net_delay"))
        if cell is None or net is None:
            raise LibertyError(f"{path}: no {side} derate for both cells and wires")
        if cell != net:
            raise LibertyError(f"{path}: {side} derates differ between cells and wires, no single factor")
        derates[side] = cell
    return derates, others


# ============================================================================
# Arcs
# ============================================================================

def scale_values(body, factor):
    def scaled(match):
        values = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in values) + '"'

    def table(match):
        return match.group(1) + re.sub(r'"([^"]*)"', scaled, match.group(2)) + match.group(3)

    return re.sub(r'(\b(?:cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)', table, body)


def derate_model(text, derates):
    if EARLY_NOTE not in text:
        raise LibertyError("the model does not mark its early arcs with sdf_cond")
    pieces = []
    done = 0
    counts = {"late": 0, "early": 0}
    for _, start, end in groups(text, "timing"):
        body = text[start:end]
        kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
        if kind is None:
            raise LibertyError("an arc has no timing_type")
        kind = kind.group(1)
        if kind in CHECK_TYPES:
            continue
        if kind in LATE_TYPES and not (kind.endswith("_edge") and "sdf_cond" in body):
            side = "late"
        elif kind in EARLY_TYPES or kind.endswith("_edge"):
            side = "early"
        else:
            raise LibertyError(f"an arc of type {kind} has no known derate")
        pieces.append(text[done:start])
        pieces.append(scale_values(body, derates[side]))
        done = end
        counts[side] += 1
    pieces.append(text[done:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description="Apply the derates to the delay arcs of a timing model")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        derates, others = read_derates(args.sdc)
        with open(args.lib) as handle:
            text = handle.read()
        library = re.search(r'library\s*\([^)]*\)\s*\{\n', text)
        if library is None:
            raise LibertyError(f"{args.lib}: no library group")
        group_end(text, library.end())
        text, counts = derate_model(text, derates)
    except (LibertyError, OSError) as error:
        print(f"model_derate: FAIL, {error}", file=sys.stderr)
        return 1

    note = (f"  /* Delay arcs carry the late derate {derates['late']:g} and, with an sdf_cond or"
            f" as min_clock_tree_path, the early derate {derates['early']:g}. */\n")
    at = re.search(r'library\s*\([^)]*\)\s*\{\n', text).end()
    with open(args.out, "w") as handle:
        handle.write(text[:at] + note + text[at:])
    print(f"model_derate: {counts['late']} late and {counts['early']} early arcs scaled by "
          f"{derates['late']:g} and {derates['early']:g}")
    for line in others:
        print(f"model_derate: not applied to the delay arcs: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
