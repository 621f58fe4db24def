#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_seeds.py
# Bench runs over many seeds in two simulators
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
    run, seed, name, command = job
    log = os.path.join(out, "logs", f"{run}.{seed}.{name}.log")
    argv = command + [f"+test={run}", f"+seed={seed}"]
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
    return run, seed, name, result, seconds, first, log


# ============================================================================
# Sweep
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Bench runs over many seeds")
    parser.add_argument("--runs", required=True, help="bench run names")
    parser.add_argument("--seeds", required=True, help="seeds and ranges such as 1..20")
    parser.add_argument("--min-seeds", type=int, default=20)
    parser.add_argument("--simulator", action="append", required=True,
                        help="NAME=COMMAND, to which +test and +seed are added")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = args.runs.split()
    if not runs:
        sys.exit("bench_seeds: no runs given")
    seeds = parse_seeds(args.seeds, args.min_seeds)
    simulators = parse_simulators(args.simulator)
    for name, command in simulators:
        if not os.access(command[0], os.X_OK) and subprocess.run(
                ["sh", "-c", f"command -v {shlex.quote(command[0])}"],
                stdout=subprocess.DEVNULL).returncode != 0:
            sys.exit(f"bench_seeds: simulator {name} has no command {command[0]}")
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)

    jobs = [(run, seed, name, command) for seed in seeds for run in runs
            for name, command in simulators]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, job, args.out, args.timeout) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            row = future.result()
            results.append(row)
            if row[3] != "PASS":
                print(f"{row[3]:8s} {row[0]} seed {row[1]} {row[2]}: {row[5]}", flush=True)
    order = {(run, seed, name): index for index, (run, seed, name, _) in enumerate(jobs)}
    results.sort(key=lambda row: order[(row[0], row[1], row[2])])

    # table
    with open(os.path.join(args.out, "seeds.tsv"), "w") as handle:
        handle.write("run\tseed\tsimulator\tresult\tseconds\tfirst error\n")
        for run, seed, name, result, seconds, first, _ in results:
            handle.write(f"{run}\t{seed}\t{name}\t{result}\t{seconds:.1f}\t{first}\n")

    # summary
    lines = [f"seeds: {' '.join(str(seed) for seed in seeds)}", ""]
    lines.append(f"{'run':14s}" + "".join(f"{name:>14s}" for name, _ in simulators))
    for run in runs:
        cells = []
        for name, _ in simulators:
            rows = [row for row in results if row[0] == run and row[2] == name]
            passed = sum(1 for row in rows if row[3] == "PASS")
            cells.append(f"{passed} of {len(rows)}")
        lines.append(f"{run:14s}" + "".join(f"{cell:>14s}" for cell in cells))
    lines.append("")
    for name, _ in simulators:
        seconds = sum(row[4] for row in results if row[2] == name)
        lines.append(f"{name}: {seconds:.0f} s of runs")
    failed = [row for row in results if row[3] != "PASS"]
    for run, seed, name, result, _, first, log in failed:
        lines.append(f"{result} {run} seed {seed} {name}: {first} ({log})")
    lines.append(f"bench_seeds: {len(results) - len(failed)} passed, {len(failed)} failed")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
