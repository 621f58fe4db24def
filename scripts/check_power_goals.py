#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power_goals.py
# Release 1.3 power, hold buffer and area goals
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

# Standard-cell power by grade, keyed by the core period in ps. Each grade
# is judged on its own sign-off run, whose activity runs at its own clock.
# At 850 MHz the bar is 0.9 times release 1.1.1's power (11.056 mW), and at
# 1 GHz the same bar per cycle, 11.056 mW x 1000/850, as the 1 GHz
# configuration rounds it.
STANDARD_CELL_MW_MAX = {
    1176.0: ("850 MHz", 11.056),
    1000.0: ("1 GHz",   13.0),
}
PERIOD_TOLERANCE_PS = 0.5

# Hold buffers at most a quarter of release 1.1.1's count, cell area no
# larger, at either grade.
HOLD_BUFFERS_MAX  = BASELINE_HOLD_BUFFERS // 4
CELL_AREA_UM2_MAX = BASELINE_CELL_AREA_UM2


def grade_of(period_ps):
    for period, (name, bound) in STANDARD_CELL_MW_MAX.items():
        if abs(period_ps - period) <= PERIOD_TOLERANCE_PS:
            return name, bound
    raise ValueError(f"core period {period_ps:.1f} ps is the period of no speed grade")


def main():
    parser = argparse.ArgumentParser(description="Check the power split's figures against the release goals.")
    parser.add_argument("figures", help="JSON figures of the power split")
    args = parser.parse_args()

    try:
        with open(args.figures) as handle:
            figures = json.load(handle)
        if "period_clk_core_ns" not in figures:
            raise ValueError(f"{args.figures} gives no core period, so the grade is unknown")
        grade, power_max = grade_of(1000.0 * float(figures["period_clk_core_ns"]))
        goals = [
            ("standard_cell_mw", power_max, "{:.3f} mW", f"standard-cell power at {grade}"),
            ("hold_buffers", HOLD_BUFFERS_MAX, "{:.0f}", "hold buffers"),
            ("cell_area_um2", CELL_AREA_UM2_MAX, "{:.2f} um2", "cell area"),
        ]
        values = {key: float(figures[key]) for key, _, _, _ in goals}
        vt_mix = {name: int(count) for name, count in figures["cells_by_vt"].items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"check_power_goals: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    # The SLVT share is judged by the Vt check, against the requirements.
    print(f"run {figures.get('run', '?')}, grade {grade}, cells by Vt: "
          + ", ".join(f"{name} {count}" for name, count in sorted(vt_mix.items())))
    failed = 0
    for key, bound, form, label in goals:
        verdict = "pass" if values[key] <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}: {label} {form.format(values[key])}, at most {form.format(bound)}")
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
