#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power_goals.py
# Release 1.2 power, hold buffer and area goals
# ----------------------------------------------------------------------------

import argparse
import json
import sys

# ============================================================================
# Goals
# ============================================================================

# Release 1.1.1 measured by the power split on its sign-off run (run 25):
# standard-cell power 12.284 mW (150.522 mW less the macros' 138.238 mW),
# 5,550 hold buffers and 8,069.94 um2 of cells.
BASELINE_STANDARD_CELL_MW = 12.284
BASELINE_HOLD_BUFFERS     = 5550
BASELINE_CELL_AREA_UM2    = 8069.94

# Standard-cell power at most 0.9 times release 1.1.1's, hold buffers at
# most a quarter of its count, cell area no larger.
STANDARD_CELL_MW_MAX = 0.9 * BASELINE_STANDARD_CELL_MW
HOLD_BUFFERS_MAX     = BASELINE_HOLD_BUFFERS // 4
CELL_AREA_UM2_MAX    = BASELINE_CELL_AREA_UM2

GOALS = [
    ("standard_cell_mw", STANDARD_CELL_MW_MAX, "mW", "standard-cell power"),
    ("hold_buffers", HOLD_BUFFERS_MAX, "", "hold buffers"),
    ("cell_area_um2", CELL_AREA_UM2_MAX, "um2", "cell area"),
]


def main():
    parser = argparse.ArgumentParser(description="Check the power split's figures against the release goals.")
    parser.add_argument("figures", help="JSON figures of the power split")
    args = parser.parse_args()

    try:
        with open(args.figures) as handle:
            figures = json.load(handle)
        values = {key: float(figures[key]) for key, _, _, _ in GOALS}
        if figures["cells_by_vt"].get("SLVT", 0):
            raise ValueError("SLVT cells present")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_power_goals: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    failed = 0
    for key, bound, unit, label in GOALS:
        verdict = "pass" if values[key] <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}: {label} {values[key]:.3f} {unit}, at most {bound:.3f} {unit}")
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
