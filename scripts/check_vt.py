#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt.py
# SLVT share of the final netlist's cells
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# ============================================================================
# Target
# ============================================================================

SLVT_SHARE = 0.28
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of the standard cells.")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        counts = collections.Counter()
        for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(", text, re.M):
            master, flavour = match.groups()
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            counts[FLAVOURS.get(flavour, flavour)] += 1
        if not counts:
            raise ValueError("no ASAP7 standard cells in the netlist")
    except (OSError, ValueError) as error:
        print(f"check_vt: cannot run: {error}")
        print("CHECK FAIL")
        return 2

    total = sum(counts.values())
    share = counts["SLVT"] / total
    names = sorted(set(counts) | {"LVT", "RVT", "SLVT"})
    print(f"{total} cells: " + ", ".join(f"{name} {counts[name]}" for name in names))
    print(f"SLVT share {share:.2%} ({counts['SLVT']} cells with the _SL suffix), "
          f"ceiling {SLVT_SHARE:.0%} of the requirements")
    if share > SLVT_SHARE:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
