#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock.py
# Clock arrival of every sink and port flop
# ----------------------------------------------------------------------------

import argparse
import sys

# ============================================================================
# Targets, in ps
# ============================================================================

# The core period comes from the speed grade, and one layout serves every
# grade, so the bounds of each grade given are checked.
REG_PERIOD = 5000.0

# Port budgets count from the mean clock arrival, so a port flop's clock must
# arrive within 5% of the period of that mean (the specification's bound),
# and never needs to come closer than 30 ps (the sign-off rule for ASAP7).
# Every other sink is held to the same bound by the earliest and latest
# arrival of its clock, because a late leaf moves the hold and setup of
# every path into and out of its flops.
PORT_SHARE = 0.05
PORT_FLOOR = 30.0


def read_report(path):
    clocks, ports = [], []
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    section = None
    for words in lines:
        if words[0] == "clock":
            section = "clocks"
        elif words[0] == "port_flop_pin":
            section = "ports"
        elif section == "clocks" and len(words) == 7:
            clocks.append((words[0], words[1], int(words[2]), *map(float, words[3:])))
        elif section == "ports" and len(words) == 5:
            ports.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
        else:
            raise ValueError(f"unexpected line in {path}: {' '.join(words)}")
    if not clocks:
        raise ValueError(f"{path} has no clock table")
    if not ports:
        raise ValueError(f"{path} has no port flops")
    return clocks, ports


def check(path, core_period):
    periods = {"clk_core": core_period, "clk_reg": REG_PERIOD}
    clocks, ports = read_report(path)
    failures = []
    print(f"{path}, core period {core_period:.0f} ps:")
    for clock, corner, sinks, mean, low, high, skew in clocks:
        print(f"  {clock:9s} {corner:3s} {sinks:6d} sinks  insertion {mean:6.1f} (max {high:6.1f})  skew {skew:6.1f} ps")
        if clock not in periods:
            failures.append(f"clock {clock} has no period in this check")
            continue
        if sinks == 0:
            failures.append(f"{clock} at {corner} reaches no register")
            continue
        limit = max(PORT_SHARE * periods[clock], PORT_FLOOR)
        for name, offset in (("earliest", low - mean), ("latest", high - mean)):
            if abs(offset) > limit:
                failures.append(f"{clock} at {corner}: {name} sink {offset:+.1f} ps from the mean, limit {limit:.1f}")
    worst = {}
    for pin, clock, corner, arrival, offset in ports:
        if clock not in periods:
            failures.append(f"port flop {pin} is clocked by {clock}, which has no period in this check")
            continue
        limit = max(PORT_SHARE * periods[clock], PORT_FLOOR)
        key = (clock, corner)
        if key not in worst or abs(offset) > abs(worst[key][1]):
            worst[key] = (pin, offset, limit)
        if abs(offset) > limit:
            failures.append(f"port flop {pin} at {corner}: {offset:+.1f} ps from the mean, limit {limit:.1f}")
    for (clock, corner), (pin, offset, limit) in sorted(worst.items()):
        print(f"  port flops {clock} {corner}: worst {offset:+.1f} ps ({pin}), limit {limit:.1f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check every sink's and each port flop's clock arrival against the mean.")
    parser.add_argument("reports", nargs="+", help="clock reports of the flow stages")
    parser.add_argument("--core-period", type=float, action="append", required=True,
                        help="clk_core period of a speed grade in ps, once for each grade")
    args = parser.parse_args()

    failures = []
    try:
        for core_period in args.core_period:
            if core_period <= 0:
                raise ValueError(f"core period {core_period} ps is not positive")
            for path in args.reports:
                failures += check(path, core_period)
    except (OSError, ValueError) as error:
        print(f"check_clock: cannot run: {error}")
        print("CHECK FAIL")
        return 2
    for failure in failures[:20]:
        print(f"fail: {failure}")
    if len(failures) > 20:
        print(f"fail: {len(failures) - 20} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
