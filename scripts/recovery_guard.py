#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# recovery_guard.py
# Recovery setup guard from layout tool and sign-off slack
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNER = "SS"
WINDOWS_PS = (50, 100, 200)
LISTED = 10
BIN_PS = 5

# Slack figures of one table agree to the digits that it prints.
LAYOUT_TOLERANCE_PS = 0.01
SIGNOFF_TOLERANCE_PS = 0.001


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(recover_setup_\w+)\s+(\S+)\s*$", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    for key in ("recover_setup_goal", "recover_setup_guard"):
        if key not in values:
            raise InputError(f"{path} sets no {key}")
    return values


# The layout tool's table: a header, clock rows, one row an endpoint and
# mode in ps, a worst row closing each mode and an end row.
def read_layout(path):
    ends = {mode: {} for mode in MODES}
    worst = {}
    clocks = {mode: {} for mode in MODES}
    parasitics = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"layout table: {error}")
    if not lines or lines[0].split("\t") != ["mode", "slack_ps", "role", "endpoint", "startpoint"]:
        raise InputError(f"{path} has no header of the layout tool's table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if parasitics is not None:
                raise ValueError("a row after the end row")
            if fields[0] == "end" and len(fields) == 2:
                parasitics = fields[1]
            elif fields[0] == "clock" and len(fields) == 4 and fields[1] in MODES:
                clocks[fields[1]][fields[2]] = float(fields[3])
            elif fields[0] == "worst" and len(fields) == 4 and fields[1] in MODES:
                worst[fields[1]] = float(fields[2])
                if int(fields[3]) != len(ends[fields[1]]):
                    raise ValueError(f"{fields[3]} endpoints counted, {len(ends[fields[1]])} listed")
            elif fields[0] in MODES and len(fields) == 5:
                end = plain(fields[3])
                if end in ends[fields[0]]:
                    raise ValueError(f"endpoint {end} listed twice")
                ends[fields[0]][end] = (float(fields[1]), fields[2], plain(fields[4]))
            else:
                raise ValueError("unknown row")
        except ValueError as error:
            raise InputError(f"{path}:{number}: unparsed line ({error})")
    if parasitics is None:
        raise InputError(f"{path} has no end row, so the layout tool did not finish it")
    for mode in MODES:
        if not ends[mode] or mode not in worst:
            raise InputError(f"{path} has no {mode} endpoint or no worst slack of {mode}")
        listed = min(slack for slack, _, _ in ends[mode].values())
        if abs(listed - worst[mode]) > LAYOUT_TOLERANCE_PS:
            raise InputError(f"{path}: worst {mode} endpoint {listed:.4f} ps, scene's worst {worst[mode]:.4f} ps")
    return ends, worst, clocks, parasitics


# The sign-off's timing table of one mode and corner: 'slack max ROLE PORT
# NS END START' rows, 'worst max NS', 'clock NAME NS ...' and a last 'end'.
def read_signoff(run, mode):
    path = os.path.join(run, "timing", mode, CORNER, "sta.tsv")
    ends = {}
    worst = None
    clocks = {}
    finished = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[:2] == ["slack", "max"]:
                        if len(fields) < 7:
                            raise ValueError("short row")
                        end = plain(fields[5])
                        slack = float(fields[4]) * 1000.0
                        if end not in ends or slack < ends[end][0]:
                            ends[end] = (slack, fields[2], plain(fields[6]))
                    elif fields[:2] == ["worst", "max"]:
                        worst = float(fields[2]) * 1000.0
                    elif fields[0] == "clock":
                        clocks[fields[1]] = float(fields[2]) * 1000.0
                    elif fields[0] == "end":
                        finished = True
                except (ValueError, IndexError) as error:
                    raise InputError(f"{path}:{number}: unparsed line ({error})")
    except OSError as error:
        raise InputError(f"sign-off table: {error}")
    if not finished:
        raise InputError(f"{path} has no end row, so the sign-off's timing did not finish it")
    if not ends or worst is None:
        raise InputError(f"{path} has no setup row or no worst setup slack")
    listed = min(slack for slack, _, _ in ends.values())
    if abs(listed - worst) > SIGNOFF_TOLERANCE_PS:
        raise InputError(f"{path}: worst endpoint {listed:.4f} ps, worst slack {worst:.4f} ps")
    return ends, worst, clocks


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report.get("verdict", "?"), report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"sign-off report: {error}")


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"layout: {error}")
    return digest.hexdigest()


# ============================================================================
# Report
# ============================================================================

def histogram(differences):
    low = math.floor(min(min(values) for values in differences.values()) / BIN_PS) * BIN_PS
    high = math.ceil(max(max(values) for values in differences.values()) / BIN_PS) * BIN_PS
    if high == low:
        high = low + BIN_PS
    lines = [f"  {'difference ps':>17} " + " ".join(f"{mode:>7}" for mode in MODES)]
    for start in range(low, high, BIN_PS):
        counts = [sum(1 for value in differences[mode] if start <= value < start + BIN_PS
                      or (start + BIN_PS == high and value == high)) for mode in MODES]
        lines.append(f"  {start:>+7d} to {start + BIN_PS:>+6d} " + " ".join(f"{count:>7d}" for count in counts))
    return lines


def endpoint_lines(rows):
    lines = [f"  {'mode':<6} {'sign-off':>9} {'tool':>9} {'tool-so':>8}  endpoint"]
    for mode, end, tool, signoff in rows:
        lines.append(f"  {mode:<6} {signoff:>9.2f} {tool:>9.2f} {tool - signoff:>+8.2f}  {end}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Derive the recovery stage's setup guard from the layout tool's slack against the sign-off's.")
    parser.add_argument("--layout", required=True, help="the layout tool's table of the final layout")
    parser.add_argument("--before", help="the layout tool's table of the recovery stage's input layout")
    parser.add_argument("--run", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the table times")
    parser.add_argument("--settings", required=True, help="flow settings with the recovery guard and goal")
    parser.add_argument("--margin-ps", type=float, default=0.0, help="added to the rounded optimism")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        settings = read_settings(args.settings)
        layout, layout_worst, layout_clocks, parasitics = read_layout(args.layout)
        signoff = {}
        signoff_worst = {}
        signoff_clocks = {}
        for mode in MODES:
            signoff[mode], signoff_worst[mode], signoff_clocks[mode] = read_signoff(args.run, mode)
        verdict, figures = read_report(args.run)
        layout_hash = file_hash(args.def_file)
        judged_hash = file_hash(os.path.join(args.run, "layout", "final.def"))
        before = read_layout(args.before)[0] if args.before else None
    except InputError as error:
        print(f"recovery_guard: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    # Both sides must time the same layout at the same periods, and list
    # the same endpoints in each mode.
    if layout_hash != judged_hash:
        failures.append(f"{args.def_file} is not the layout that {args.run} judged")
    for mode in MODES:
        figure = figures.get(f"setup_slack_{mode}_{CORNER}_ns")
        if figure is None or abs(figure * 1000.0 - signoff_worst[mode]) > SIGNOFF_TOLERANCE_PS:
            failures.append(f"the sign-off's {mode} {CORNER} table does not give its report's setup figure {figure}")
        if layout_clocks[mode].keys() != signoff_clocks[mode].keys() or any(
                abs(period - signoff_clocks[mode][name]) > SIGNOFF_TOLERANCE_PS
                for name, period in layout_clocks[mode].items()):
            failures.append(f"{mode} clocks differ, layout tool {layout_clocks[mode]}, sign-off {signoff_clocks[mode]}")
        only_layout = sorted(set(layout[mode]) - set(signoff[mode]))
        only_signoff = sorted(set(signoff[mode]) - set(layout[mode]))
        for label, names in (("the layout tool", only_layout), ("the sign-off", only_signoff)):
            if names:
                failures.append(f"{mode}: {len(names)} endpoints only {label} lists, first {', '.join(names[:3])}")
    if failures:
        for failure in failures:
            print(f"recovery_guard: {failure}")
        print("CHECK FAIL")
        return 1

    goal = settings["recover_setup_goal"]
    guard = settings["recover_setup_guard"]
    rows = [(mode, end, layout[mode][end][0], signoff[mode][end][0]) for mode in MODES for end in signoff[mode]]
    differences = {mode: [tool - so for row_mode, _, tool, so in rows if row_mode == mode] for mode in MODES}
    worst_signoff = min(signoff_worst.values())

    lines.append(f"Recovery setup guard, layout tool against the sign-off at {CORNER}")
    lines.append("")
    lines.append(f"{'layout':<20} {args.def_file} (sha256 {layout_hash[:12]}), as the sign-off run judged it")
    lines.append(f"{'sign-off run':<20} {args.run}, verdict {verdict}")
    lines.append(f"{'layout tool':<20} {os.path.basename(args.layout)}, parasitics {parasitics}")
    lines.append(f"{'clocks':<20} " + ", ".join(f"{name} {period:g} ps"
                                                 for name, period in sorted(layout_clocks['func'].items())))
    lines.append(f"{'recovery settings':<20} goal {goal:g} ps, guard {guard:g} ps")
    lines.append("")
    lines.append("Setup slack in ps by mode, difference tool minus sign-off:")
    lines.append(f"  {'mode':<6} {'endpoints':>9} {'worst tool':>10} {'worst so':>9} {'mean':>7} {'least':>7} {'most':>7}")
    for mode in MODES:
        values = differences[mode]
        lines.append(f"  {mode:<6} {len(values):>9d} {layout_worst[mode]:>10.2f} {signoff_worst[mode]:>9.2f} "
                     f"{sum(values) / len(values):>+7.2f} {min(values):>+7.2f} {max(values):>+7.2f}")
    lines.append("")
    lines.append(f"Endpoints by difference, {BIN_PS} ps bins:")
    lines.extend(histogram(differences))
    lines.append("")
    lines.append(f"Largest optimism by sign-off slack, both modes (worst {worst_signoff:.2f} ps):")
    for window in WINDOWS_PS + (None,):
        chosen = [tool - so for _, _, tool, so in rows if window is None or so < worst_signoff + window]
        label = "every endpoint" if window is None else f"within {window} ps of the worst"
        lines.append(f"  {label:<28} {len(chosen):>7d} endpoints {max(chosen):>+8.2f} ps")
    lines.append("")
    lines.append(f"Worst {LISTED} endpoints by sign-off slack:")
    lines.extend(endpoint_lines(sorted(rows, key=lambda row: row[3])[:LISTED]))
    lines.append("")
    lines.append(f"Worst {LISTED} endpoints by the layout tool's slack:")
    lines.extend(endpoint_lines(sorted(rows, key=lambda row: row[2])[:LISTED]))
    lines.append("")
    # An endpoint of both modes is listed once, in the mode of its lower
    # sign-off slack, because the two modes share its data path.
    lines.append(f"{LISTED} endpoints where the layout tool is most optimistic:")
    lowest = {}
    for row in rows:
        if row[1] not in lowest or row[3] < lowest[row[1]][3]:
            lowest[row[1]] = row
    optimistic = sorted(lowest.values(), key=lambda row: row[2] - row[3], reverse=True)
    lines.extend(endpoint_lines(optimistic[:LISTED]))

    # How far the stage moved an endpoint tells which endpoints it could
    # have taken down to the guard.
    if before is not None:
        drops = [(before[mode][end][0] - layout[mode][end][0], mode, end)
                 for mode in MODES for end in layout[mode] if end in before[mode]]
        unmatched = sum(len(layout[mode]) for mode in MODES) - len(drops)
        lowered = [drop for drop in drops if drop[0] > LAYOUT_TOLERANCE_PS]
        lines.append("")
        if lowered:
            drop, mode, end = max(lowered)
            lines.append(f"Recovery lowered {len(lowered)} endpoint slacks, the most {drop:.2f} ps, {mode} {end}, "
                         f"from {before[mode][end][0]:.2f} to {layout[mode][end][0]:.2f} ps"
                         f" ({unmatched} endpoints not in the input layout)")
        else:
            lines.append(f"Recovery lowered no endpoint slack ({unmatched} endpoints not in the input layout)")

    # Every endpoint counts, because recovery lowers slack far more than
    # any window that would leave the far ones out.
    mode, end, tool, so = optimistic[0]
    optimism = tool - so
    derived = goal + math.ceil(max(optimism, 0.0)) + args.margin_ps
    lines.append("")
    lines.append(f"largest optimism     {optimism:+.2f} ps, {mode} {end} (tool {tool:.2f} ps, sign-off {so:.2f} ps)")
    lines.append(f"derived guard        {derived:g} ps = goal {goal:g} + optimism rounded up "
                 f"{math.ceil(max(optimism, 0.0))} + margin {args.margin_ps:g}")
    if guard < derived:
        lines.append(f"recovery_guard: FAIL, the guard of {guard:g} ps in the flow settings is under the derived {derived:g} ps")
    else:
        lines.append(f"recovery_guard: PASS, the guard of {guard:g} ps in the flow settings covers the derived {derived:g} ps")
    lines.append("CHECK FAIL" if guard < derived else "CHECK PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if guard < derived else 0


if __name__ == "__main__":
    sys.exit(main())
