#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_seeds.py
# Bench runs over seeds and core periods in two simulators
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import signal
import subprocess
import sys
import time

# Lines that a simulator prints ahead of the bench, such as compile warnings
TOOL_LINE = re.compile(r"^(\S+:\d+: (warning|note)\b|%Warning)")
ERROR_LINE = re.compile(r"^(BENCH (ERROR|FAIL)|%Error|Error\b|.*\berror:)")

# ============================================================================
# Arguments
# ============================================================================


def parse_seeds(text, minimum):
    seeds = []
    for word in text.split():
        match = re.fullmatch(r"(\d+)(?:\.\.(\d+))?", word)
        if not match:
            sys.exit(f"bench_seeds: seed '{word}' is not a number or a range such as 1..20")
        first = int(match.group(1))
        last = int(match.group(2)) if match.group(2) else first
        if last < first:
            sys.exit(f"bench_seeds: range '{word}' runs backwards")
        seeds.extend(range(first, last + 1))
    if len(set(seeds)) != len(seeds):
        sys.exit("bench_seeds: a seed is listed twice")
    if len(seeds) < minimum:
        sys.exit(f"bench_seeds: {len(seeds)} seeds given, at least {minimum} wanted")
    return seeds


def parse_step(timescale):
    """Time precision of the bench in picoseconds, from a timescale such as 1ns/1ps."""
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    match = re.fullmatch(r"\s*1(?:0|00)?\s*[munpf]?s\s*/\s*(1(?:0|00)?)\s*([munpf]?s)\s*", timescale)
    if not match:
        sys.exit(f"bench_seeds: timescale '{timescale}' is not of the form 1ns/1ps")
    return int(match.group(1)) * units[match.group(2)]


def parse_periods(text, step_ps):
    """Core periods in ns, each one that the bench's clock can take as given.

    The bench toggles clk_core every half period, which the simulator rounds
    to its time precision, so a period whose half is not a whole number of
    steps would run at a neighbouring period and repeat its phase.
    """
    periods = []
    for word in text.split():
        if not re.fullmatch(r"\d+(\.\d+)?", word):
            sys.exit(f"bench_seeds: period '{word}' is not a number of ns such as 1.000")
        value = float(word)
        if value <= 0:
            sys.exit(f"bench_seeds: period '{word}' is not above zero")
        half_steps = (value / 2.0) * (1000.0 / step_ps)
        applied = 2.0 * step_ps * int(half_steps + 0.5) / 1000.0
        if abs(applied - value) > 1e-9:
            sys.exit(f"bench_seeds: period {word} ns runs as {applied:.3f} ns in the bench, "
                     f"whose clock toggles in whole steps of {step_ps:g} ps")
        if any(abs(value - float(other)) < 1e-9 for other in periods):
            sys.exit(f"bench_seeds: period {word} is listed twice")
        periods.append(word)
    if not periods:
        sys.exit("bench_seeds: no periods given")
    return periods


def parse_simulators(entries):
    simulators = []
    for entry in entries:
        name, _, command = entry.partition("=")
        if not name or not command.strip():
            sys.exit(f"bench_seeds: simulator '{entry}' is not NAME=COMMAND")
        simulators.append((name, shlex.split(command)))
    return simulators


# ============================================================================
# One run
# ============================================================================


def judge(lines, status, run, seed):
    """Result and first error line of a finished run."""
    errors = [line for line in lines if ERROR_LINE.match(line)]
    bench = [line for line in lines if not TOOL_LINE.match(line)]
    seed_line = f"test {run} seed {seed}"
    if errors and any(line.startswith("BENCH") for line in errors):
        return "FAIL", errors[0]
    if status != 0:
        return "CRASH", errors[0] if errors else f"exit status {status}"
    if not bench or bench[0] != seed_line:
        return "NOSEED", f"first line '{bench[0] if bench else ''}', expected '{seed_line}'"
    if errors:
        return "FAIL", errors[0]
    passes = [index for index, line in enumerate(bench) if line.startswith("BENCH ")]
    if not passes or bench[passes[-1]] != "BENCH PASS":
        return "NOPASS", bench[-1] if bench else "no output"
    return "PASS", ""


def run_one(job, out, timeout):
    period, run, seed, name, command = job
    log = os.path.join(out, "logs", period, f"{run}.{seed}.{name}.log")

    # The period goes last, as the sign-off adds it.
    argv = command + [f"+test={run}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(argv, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            timed_out = True
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if timed_out:
        result, first = "TIMEOUT", f"no end within {timeout} s"
    else:
        result, first = judge(lines, status, run, seed)
    return period, run, seed, name, result, seconds, first, log


# ============================================================================
# Sweep
# ============================================================================


def check_table(path, periods, runs, seeds, simulators):
    """Lines missing from seeds.tsv, and periods with no line at all."""
    wanted = {(period, run, str(seed), name) for period in periods for run in runs
              for seed in seeds for name, _ in simulators}
    found = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            key = tuple(fields[:4])
            found[key] = found.get(key, 0) + 1
    problems = []
    for period in periods:
        if not any(key[0] == period for key in found):
            problems.append(f"period {period} ran no run")
    for key in sorted(wanted - set(found)):
        problems.append(f"MISSING {key[1]} seed {key[2]} {key[3]} at {key[0]} ns")
    for key, count in sorted(found.items()):
        if key not in wanted:
            problems.append(f"line not asked for: {' '.join(key)}")
        elif count > 1:
            problems.append(f"{count} lines for {key[1]} seed {key[2]} {key[3]} at {key[0]} ns")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Bench runs over seeds and core periods")
    parser.add_argument("--runs", required=True, help="bench run names")
    parser.add_argument("--seeds", required=True, help="seeds and ranges such as 1..20")
    parser.add_argument("--min-seeds", type=int, default=20)
    parser.add_argument("--periods", required=True, help="core periods in ns, given as +period_ns")
    parser.add_argument("--timescale", default="1ns/1ps", help="timescale of the bench")
    parser.add_argument("--simulator", action="append", required=True,
                        help="NAME=COMMAND, to which +test, +seed and +period_ns are added")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = args.runs.split()
    if not runs:
        sys.exit("bench_seeds: no runs given")
    seeds = parse_seeds(args.seeds, args.min_seeds)
    periods = parse_periods(args.periods, parse_step(args.timescale))
    simulators = parse_simulators(args.simulator)
    for name, command in simulators:
        if not os.access(command[0], os.X_OK) and subprocess.run(
                ["sh", "-c", f"command -v {shlex.quote(command[0])}"],
                stdout=subprocess.DEVNULL).returncode != 0:
            sys.exit(f"bench_seeds: simulator {name} has no command {command[0]}")
    for period in periods:
        os.makedirs(os.path.join(args.out, "logs", period), exist_ok=True)
    table = os.path.join(args.out, "seeds.tsv")
    if os.path.exists(table):
        os.remove(table)

    jobs = [(period, run, seed, name, command) for period in periods for seed in seeds
            for run in runs for name, command in simulators]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, job, args.out, args.timeout) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            row = future.result()
            results.append(row)
            if row[4] != "PASS":
                print(f"{row[4]:8s} {row[1]} seed {row[2]} {row[3]} at {row[0]} ns: {row[6]}",
                      flush=True)
    order = {job[:4]: index for index, job in enumerate(jobs)}
    results.sort(key=lambda row: order[row[:4]])

    # table
    with open(table, "w") as handle:
        handle.write("period_ns\trun\tseed\tsimulator\tresult\tseconds\tfirst error\n")
        for period, run, seed, name, result, seconds, first, _ in results:
            handle.write(f"{period}\t{run}\t{seed}\t{name}\t{result}\t{seconds:.1f}\t{first}\n")
    problems = check_table(table, periods, runs, seeds, simulators)

    # summary
    lines = [f"seeds: {' '.join(str(seed) for seed in seeds)}",
             f"periods: {' '.join(periods)} ns", ""]
    lines.append(f"{'run':14s}" + "".join(f"{period + ' ' + name:>22s}" for period in periods
                                          for name, _ in simulators))
    for run in runs:
        cells = []
        for period in periods:
            for name, _ in simulators:
                rows = [row for row in results if row[:2] == (period, run) and row[3] == name]
                passed = sum(1 for row in rows if row[4] == "PASS")
                cells.append(f"{passed} of {len(rows)}")
        lines.append(f"{run:14s}" + "".join(f"{cell:>22s}" for cell in cells))
    lines.append("")
    for period in periods:
        for name, _ in simulators:
            seconds = sum(row[5] for row in results if row[0] == period and row[3] == name)
            lines.append(f"{name} at {period} ns: {seconds:.0f} s of runs")
    failed = [row for row in results if row[4] != "PASS"]
    for period, run, seed, name, result, _, first, log in failed:
        lines.append(f"{result} {run} seed {seed} {name} at {period} ns: {first} ({log})")
    lines.extend(problems)
    for period in periods:
        rows = [row for row in results if row[0] == period]
        passed = sum(1 for row in rows if row[4] == "PASS")
        lines.append(f"bench_seeds: {period} ns: {passed} passed, {len(rows) - passed} failed")
    lines.append(f"bench_seeds: {len(results) - len(failed)} passed, {len(failed)} failed"
                 + (f", {len(problems)} table faults" if problems else ""))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
