#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py
# Hold misses of a layout by class
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import sys

COLUMNS = ["corner", "slack_ps", "endpoint", "kind", "end_clock", "start_clock", "startpoint",
           "logic", "repeaters", "hold_buffers"]

CLASSES = [
    ("sram_input", "flip-flop to SRAM input"),
    ("direct_scan", "flip-flop to flip-flop, no logic, scan input"),
    ("direct_data", "flip-flop to flip-flop, no logic, data input"),
    ("cross_clock", "between the two clocks"),
    ("port", "from an input port"),
    ("logic", "through logic"),
]


def classify(row):
    if row["start_clock"] != row["end_clock"] and "-" not in (row["start_clock"], row["end_clock"]):
        return "cross_clock"
    if row["kind"] == "macro":
        return "sram_input"
    if "/" not in row["startpoint"]:
        return "port"
    if int(row["logic"]) == 0 and row["kind"] == "scan":
        return "direct_scan"
    if int(row["logic"]) == 0 and row["kind"] in ("data", "latch"):
        return "direct_data"
    return "logic"


def read_report(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: header is not a hold report's")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                row["slack"] = float(row["slack_ps"])
                int(row["logic"]), int(row["repeaters"]), int(row["hold_buffers"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count hold misses by class.")
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("MODE", "TSV"))
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--below-ps", type=float, default=0.0, help="a miss has less slack than this")
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()

    counts = collections.Counter()
    worst = {}
    examples = collections.defaultdict(list)
    try:
        for mode, path in args.report:
            rows = read_report(path)
            if not any(row["corner"] == args.corner for row in rows):
                raise ValueError(f"{path} has no {args.corner} endpoint")
            for row in rows:
                if row["corner"] != args.corner or row["slack"] >= args.below_ps:
                    continue
                key = (mode, classify(row))
                counts[key] += 1
                worst[key] = min(worst.get(key, 0.0), row["slack"])
                examples[key].append(row)
    except (OSError, ValueError) as error:
        print(f"hold_classes: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    modes = [mode for mode, _ in args.report]
    print(f"Hold misses at {args.corner} under {args.below_ps:+.1f} ps by class")
    print(f"{'class':<46}" + "".join(f"{mode:>10} {'worst':>8}" for mode in modes))
    for key, title in CLASSES:
        line = f"{title:<46}"
        for mode in modes:
            line += f"{counts[(mode, key)]:>10} {worst.get((mode, key), 0.0):>+8.1f}"
        print(line)
    print(f"{'total':<46}" + "".join(f"{sum(counts[(mode, key)] for key, _ in CLASSES):>10} {'':>8}"
                                     for mode in modes))
    for mode in modes:
        for key, title in CLASSES:
            for row in sorted(examples[(mode, key)], key=lambda row: row["slack"])[:args.examples]:
                print(f"  {mode} {key}: {row['slack']:+.1f} ps {row['startpoint']} -> {row['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
