#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py
# Core utilization of the floorplan against its target
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Target
# ============================================================================

UTILIZATION = 0.50
TOLERANCE = 0.03


def read_sizes(paths):
    sizes, classes = {}, {}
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
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan utilization.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        sizes, classes = read_sizes(args.lef)
        with open(args.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        rows = [(int(x), int(y), int(count) * int(step))
                for x, y, count, step in re.findall(
                    r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        if not rows:
            raise ValueError("no rows")
        row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                     sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1])
        x0 = min(r[0] for r in rows)
        x1 = max(r[0] + r[2] for r in rows)
        y0 = min(r[1] for r in rows)
        y1 = max(r[1] for r in rows) + row_height
        core = (x1 - x0) * (y1 - y0) / units / units

        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
        if not masters:
            raise ValueError("no components")
        cells = macros = 0.0
        for master in masters:
            if "WELLTAP" in classes.get(master, "") or "SPACER" in classes.get(master, ""):
                continue
            if classes.get(master) == "BLOCK":
                macros += sizes[master]
            else:
                cells += sizes[master]
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_utilization: cannot run: {error}")
        print("CHECK FAIL")
        return 2

    utilization = (cells + macros) / core
    print(f"core {core:.0f} um2, cells {cells:.0f} um2, macros {macros:.0f} um2, utilization {utilization:.3f}")
    if abs(utilization - UTILIZATION) > TOLERANCE:
        print(f"fail: utilization {utilization:.3f}, not {UTILIZATION} +- {TOLERANCE}")
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
