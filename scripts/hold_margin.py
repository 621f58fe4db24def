#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_margin.py
# Layout tool hold slack against the sign-off's, by endpoint
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import sys


def read_layout(path, corner):
    slacks = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                if row["corner"] == corner:
                    slacks[row["endpoint"]] = float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line")
    if not slacks:
        raise ValueError(f"{path} has no {corner} endpoint")
    return slacks


# The sign-off's timing table: hold rows are 'slack min hold ...' in ns.
def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: unparsed hold row")
            try:
                slacks[fields[5]] = float(fields[4]) * 1000.0
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed hold slack")
    if not slacks:
        raise ValueError(f"{path} has no hold row")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the layout tool's hold slack with the sign-off's.")
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("NAME", "LAYOUT_TSV", "SIGNOFF_TSV"),
                        help="a layout's hold report and the sign-off timing table of the same layout")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--window-ps", type=float, default=30.0,
                        help="endpoints whose sign-off hold slack lies below this are compared")
    args = parser.parse_args()

    worst = -math.inf
    try:
        print(f"{'layout':<14} {'endpoints':>9} {'compared':>8} {'worst ps':>9} {'mean ps':>8}  worst endpoint")
        for name, layout_path, signoff_path in args.pair:
            layout = read_layout(layout_path, args.corner)
            signoff = read_signoff(signoff_path)
            missing = [end for end in signoff if end not in layout]
            if len(missing) > len(signoff) // 100:
                raise ValueError(f"{name}: {len(missing)} sign-off endpoints missing from {layout_path}")
            compared = [(layout[end] - signoff[end], end) for end in signoff
                        if end in layout and signoff[end] < args.window_ps]
            if not compared:
                raise ValueError(f"{name}: no endpoint under {args.window_ps} ps")
            difference, endpoint = max(compared)
            mean = sum(value for value, _ in compared) / len(compared)
            worst = max(worst, difference)
            print(f"{name:<14} {len(signoff):>9} {len(compared):>8} {difference:>+9.2f} {mean:>+8.2f}  {endpoint}")
    except (OSError, ValueError) as error:
        print(f"hold_margin: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    margin = math.ceil(max(worst, 0.0))
    print(f"layout tool at most {worst:+.2f} ps more optimistic than the sign-off at {args.corner}; margin {margin} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
