#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_demotion.py
# Standard-cell power on the demotion limit run
# ----------------------------------------------------------------------------

import argparse
import ast
import json
import math
import os
import re
import sys
import tomllib

FORMULA_FIGURE = "standard_cell_power_mw"
REFERENCE_WORKLOAD = "test=workload"
FORMULA_TOLERANCE_MW = 0.0005

# The grant unit's two gates and the demotion queue's gate, with the pin of
# the gate cell whose activity the power was computed with
GATES = [
    ("u_grant.u_excess_gate", "excess"),
    ("u_grant.u_limit_gate",  "limit"),
    ("u_dem.u_store_gate",    "store"),
]
ENABLE_PIN = "u_cell.ENA"

TOTAL_TEXT = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"^SIGNOFF clock clk_core (\S+) (\d+)$")
PERIOD_TEXT = re.compile(r"runs clk_core at (\S+) ns")
PERIOD_TOLERANCE_NS = 0.0005


class InputError(Exception):
    pass


# ============================================================================
# Configuration
# ============================================================================

def read_config(path, seen=None):
    seen = seen or []
    if path in seen:
        raise InputError(f"{path} includes itself")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")

    merged = {"power": {}, "goals": [], "clocks": [], "design": None}
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        part = read_config(name, seen + [path])
        merged["power"].update(part["power"])
        merged["goals"] += part["goals"]
        merged["clocks"] += part["clocks"]
        merged["design"] = merged["design"] or part["design"]

    merged["power"].update(data.get("power", {}))
    merged["goals"] += data.get("goal", [])
    merged["clocks"] += data.get("timing", {}).get("clock", [])
    merged["design"] = data.get("design", merged["design"])
    return merged


def includes_of(path):
    try:
        with open(path, "rb") as handle:
            includes = tomllib.load(handle).get("include", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    return [includes] if isinstance(includes, str) else includes


def release_of(path):
    releases = [name for name in includes_of(path) if not name.endswith(".limits.toml")]
    if len(releases) != 1:
        raise InputError(f"{path} includes {len(releases)} release configurations, not one")
    return os.path.splitext(os.path.basename(releases[0]))[0]


def included_power(path):
    power = {}
    for name in includes_of(path):
        power.update(read_config(name)["power"])
    return power


def core_period(config, path):
    periods = [clock["period_ns"] for clock in config["clocks"] if clock.get("name") == "clk_core"]
    if len(periods) != 1:
        raise InputError(f"{path} gives {len(periods)} periods of clk_core, not one")
    return float(periods[0])


def design_period(config, path):
    if not config["design"]:
        raise InputError(f"{path} names no design file")
    try:
        with open(config["design"]) as handle:
            clocks = json.load(handle)["clocks"]
        return float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise InputError(f"cannot read the clk_core period of {config['design']}: {error}")


def plusargs_of(workload):
    if workload.startswith("+"):
        return workload
    return "+" + workload.replace(",", " +")


def grade_name(period_ns):
    frequency = 1000.0 / period_ns
    if abs(frequency - round(frequency, -3)) < 1.0:
        return f"{round(frequency) // 1000} GHz"
    return f"{round(frequency)} MHz"


def window_text(power, length_ns):
    start, end = power.get("from_ns"), power.get("to_ns")
    if start is None and end is None:
        return f"whole run, {length_ns:,.0f} ns"
    return f"{start if start is not None else 0} to {end if end is not None else 'end'} ns"


# ============================================================================
# Formula of the goal
# ============================================================================

def goal_formula(config, path):
    values = [goal["value"] for goal in config["goals"]
              if goal.get("figure") == FORMULA_FIGURE and "value" in goal]
    if len(values) != 1:
        raise InputError(f"{path} gives {len(values)} formulas for {FORMULA_FIGURE}, not one")
    return values[0]


def evaluate(formula, figures, where):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            return left / right
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            if node.id not in figures:
                raise InputError(f"{where} has no figure {node.id}")
            return figure_value(figures, node.id, where)
        raise InputError(f"the formula {formula!r} holds more than figures and arithmetic")

    try:
        tree = ast.parse(formula, mode="eval")
    except SyntaxError:
        raise InputError(f"the formula {formula!r} cannot be read")
    return walk(tree)


# ============================================================================
# Sign-off run
# ============================================================================

def figure_value(figures, name, where):
    try:
        value = float(figures[name])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{where} gives no figure {name}")
    if not math.isfinite(value):
        raise InputError(f"{where} gives {name} as {value}")
    return value


def read_run(folder, workload, period):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")

    verdict = report.get("verdict")
    if verdict not in ("PASS", "PARTIAL", "OPEN"):
        raise InputError(f"{path}: verdict {verdict}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass ({power.get('status') if power else 'not run'})")

    items = {item["name"]: item for item in power.get("items", [])}
    found = TOTAL_TEXT.search(items.get("total", {}).get("text", ""))
    if not found:
        raise InputError(f"{path}: the power check names no run")
    run, mode, corner = found.groups()
    if workload is not None and run != workload:
        raise InputError(f"{path}: the power came from the run {run}, not {workload}")
    for name, item in items.items():
        if name.startswith("period/") and item.get("status") != "pass":
            raise InputError(f"{path}: {name} did not pass: {item.get('text')}")
    found = PERIOD_TEXT.search(items.get("period/clk_core", {}).get("text", ""))
    if not found:
        raise InputError(f"{path}: the power check gives no clk_core period")
    if abs(float(found.group(1)) - period) > PERIOD_TOLERANCE_NS:
        raise InputError(f"{path}: the run's clk_core period is {found.group(1)} ns, not the grade's {period:g} ns")

    figures = report.get("figures", {})
    result = {
        "folder": folder, "run": run, "mode": mode, "corner": corner, "figures": figures,
        "total_mw": figure_value(figures, "power_mw", path),
        "macro_mw": figure_value(figures, "macro_power_mw", path),
        "length_ns": figure_value(figures, "workload_ns", path),
    }
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if len(layouts) != 1:
        raise InputError(f"{path} gives {len(layouts)} hashes of a routed DEF, not one")
    result["layout"] = layouts[0]
    result["activity"] = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    result["cycles"] = read_cycles(os.path.join(folder, "activity", "run.log"))
    return result


def read_cycles(path):
    try:
        with open(path) as handle:
            counts = [int(found.group(2)) for found in map(CLOCK_LINE.match, handle) if found]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if len(counts) != 1:
        raise InputError(f"{path} gives {len(counts)} counts of clk_core edges, not one")
    return counts[0]


def read_activity(path):
    wanted = {f"{gate}.{ENABLE_PIN}": gate for gate, _ in GATES}
    shares = {}
    try:
        with open(path) as handle:
            for line in handle:
                found = ACTIVITY_LINE.match(line.strip())
                if found and found.group(1) in wanted:
                    shares[wanted[found.group(1)]] = float(found.group(3))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    missing = [gate for gate, _ in GATES if gate not in shares]
    if missing:
        raise InputError(f"{path} gives no activity for {', '.join(missing)}")
    return shares


# ============================================================================
# Enable duty from the probe
# ============================================================================

def read_duty(path):
    duty = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["group", "enable", "cycles", "enabled_cycles", "duty"]:
                raise InputError(f"{path} is not a duty table")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 5:
                    duty[fields[0]] = (int(fields[2]), float(fields[4]))
                elif fields != [""]:
                    raise InputError(f"{path}: a row of {len(fields)} fields")
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    result = {}
    for gate, _ in GATES:
        if gate not in duty or duty[gate][0] <= 0:
            raise InputError(f"{path} counts no cycle of {gate}")
        result[gate] = duty[gate]
    return result


# ============================================================================
# Table
# ============================================================================

def simple_table(caption, headers, rows, left):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in rows]) for index in range(len(headers))]
    border = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        parts = [cell.ljust(width) if index < left else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(cells, widths))]
        return "   " + " ".join(parts).rstrip()

    text = [f".. table:: {caption}", "", border, line(headers), border]
    text += [line(row) for row in rows]
    text += [border, ""]
    return "\n".join(text) + "\n"


def grade_rows(args_grade):
    estimate_config, estimate_folder, estimate_duty, reference_folder, reference_duty = args_grade
    config = read_config(estimate_config)
    workload = config["power"].get("workload")
    if not workload:
        raise InputError(f"{estimate_config} sets no power.workload")
    period = core_period(config, estimate_config)
    if abs(design_period(config, estimate_config) - period) > 1e-6:
        raise InputError(f"{estimate_config}: the design file's clk_core period is not {period} ns")
    formula = goal_formula(config, estimate_config)
    reference_power = included_power(estimate_config)

    estimate = read_run(estimate_folder, workload, period)
    reference = read_run(reference_folder, REFERENCE_WORKLOAD, period)
    if estimate["layout"] != reference["layout"]:
        raise InputError(f"{estimate_folder} and {reference_folder} judged different routed DEFs")
    if (estimate["mode"], estimate["corner"]) != (reference["mode"], reference["corner"]):
        raise InputError(f"{estimate_folder} and {reference_folder} differ in mode or corner")

    # The goals check recorded the release figure, and the same formula on
    # the same figures must give it again.
    recomputed = evaluate(formula, reference["figures"], reference_folder)
    recorded = figure_value(reference["figures"], FORMULA_FIGURE, os.path.join(reference_folder, "report.json"))
    if abs(recomputed - recorded) > FORMULA_TOLERANCE_MW:
        raise InputError(f"{formula} gives {recomputed:.4f} mW on {reference_folder}, which recorded {recorded:.4f} mW")

    rows = []
    for run, duty_path in ((reference, reference_duty), (estimate, estimate_duty)):
        duty = read_duty(duty_path)
        rows.append({
            "grade": grade_name(period), "period_ns": period, "workload": run["run"],
            "window": window_text(config["power"] if run is estimate else reference_power, run["length_ns"]),
            "corner": run["corner"], "mode": run["mode"], "folder": run["folder"],
            "total_mw": run["total_mw"], "macro_mw": run["macro_mw"],
            "standard_cell_mw": evaluate(formula, run["figures"], run["folder"]),
            "duty": duty, "enable_high": run["activity"], "cycles": run["cycles"],
        })

    # The estimate is there to load the grant unit and the queue.
    idle = [gate for gate, _ in GATES if rows[1]["duty"][gate][1] <= 0.0]
    if idle:
        raise InputError(f"{estimate_duty}: {', '.join(idle)} never open after reset in {workload}")
    return rows


def write_outputs(rows, table_path, figures_path):
    power_rows = [[row["grade"], row["workload"].removeprefix("test="), row["window"],
                   f"{row['total_mw']:.3f}", f"{row['macro_mw']:.3f}", f"{row['standard_cell_mw']:.3f}"]
                  for row in rows]
    duty_rows = [[row["grade"], row["workload"].removeprefix("test="), f"{row['cycles']:,}",
                  f"{row['duty'][GATES[0][0]][0]:,}"]
                 + [f"{row['enable_high'][gate]:.4f}" for gate, _ in GATES]
                 + [f"{row['duty'][gate][1]:.4f}" for gate, _ in GATES] for row in rows]
    text = simple_table(f"Power at {rows[0]['corner']}, mode {rows[0]['mode']}, in mW",
                        ["Grade", "Workload", "Window", "Total", "Macros", "Std cells"], power_rows, 3)
    text += "\n" + simple_table("Gate duty, enable pin high in the sign-off run and enabled cycles in the probe",
                                ["Grade", "Workload", "Sign-off cycles", "Probe cycles"]
                                + [f"{name} ENA" for _, name in GATES]
                                + [f"{name} probe" for _, name in GATES], duty_rows, 2)
    with open(table_path, "w") as handle:
        handle.write(text)
    with open(figures_path, "w") as handle:
        json.dump(rows, handle, indent=1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power on the demotion limit run at each grade.")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="print the core period, the release configuration and the "
                                              "plusargs of the estimate run")
    probe.add_argument("config")
    table = commands.add_parser("table", help="write the power table of the estimate runs")
    table.add_argument("--grade", nargs=5, action="append", required=True,
                       metavar=("CONFIG", "RUN", "DUTY", "REFERENCE_RUN", "REFERENCE_DUTY"),
                       help="estimate configuration, its sign-off run folder and probe duty table, "
                            "then the release run folder on the workload and its duty table")
    table.add_argument("--out", required=True, help="table (reStructuredText)")
    table.add_argument("--figures", required=True, help="figures (JSON)")
    args = parser.parse_args()

    try:
        if args.command == "probe":
            config = read_config(args.config)
            if not config["power"].get("workload"):
                raise InputError(f"{args.config} sets no power.workload")
            print(f"{design_period(config, args.config):g} {release_of(args.config)} "
                  f"{plusargs_of(config['power']['workload'])}")
            return 0
        rows = []
        for grade in args.grade:
            rows += grade_rows(grade)
        text = write_outputs(rows, args.out, args.figures)
    except InputError as error:
        print(f"power_demotion: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    print(text, end="")
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
