# ----------------------------------------------------------------------------
# liberty.py
# Reading of the block's timing model
# ----------------------------------------------------------------------------

import bisect
import re


class LibertyError(Exception):
    pass


# ============================================================================
# Groups
# ============================================================================

def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    at = start
    while depth:
        brace = re.compile(r'[{}]').search(text, at)
        if brace is None:
            raise LibertyError("a group is not closed")
        depth += 1 if brace.group() == "{" else -1
        at = brace.end()
    return at


def groups(text, name, start=0, end=None):
    """(argument, body start, body end) of each group of this name, nested ones too."""
    end = len(text) if end is None else end
    found = []
    for match in re.compile(r'\b' + name + r'\s*\(\s*"?([^)"]*)"?\s*\)\s*\{').finditer(text, start, end):
        close = group_end(text, match.end())
        found.append((match.group(1), match.end(), close - 1))
    return found


# ============================================================================
# Tables
# ============================================================================

def numbers(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"cannot read the numbers '{text}'")


def read_templates(text):
    templates = {}
    for name, start, end in groups(text, "lu_table_template"):
        body = text[start:end]
        variables = dict(re.findall(r'variable_(\d)\s*:\s*(\w+)\s*;', body))
        indexes = dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body))
        if not variables or set(variables) != set(indexes):
            raise LibertyError(f"template {name} has unmatched variables and indexes")
        templates[name] = [(variables[key], numbers(indexes[key])) for key in sorted(variables)]
    return templates


def read_table(body, kind):
    """(template, rows) of a table group such as cell_rise, or None."""
    match = re.search(r'\b' + kind + r'\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;\s*\}', body, re.S)
    if match is None:
        return None
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(2))]
    if not rows:
        raise LibertyError(f"{kind} has no values")
    return match.group(1), rows


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return values[at] + (values[at + 1] - values[at]) * (x - axis[at]) / (axis[at + 1] - axis[at])


def lookup(templates, table, point):
    """Value of a table at point, a dict from variable name to value."""
    name, rows = table
    if name == "scalar":
        return rows[0][0]
    if name not in templates:
        raise LibertyError(f"no template {name}")
    axes = templates[name]
    for variable, _ in axes:
        if variable not in point:
            raise LibertyError(f"no value for {variable}")
    if len(axes) == 1:
        variable, axis = axes[0]
        return interpolate(axis, rows[0], point[variable])
    (first, first_axis), (second, second_axis) = axes
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


# ============================================================================
# Cell
# ============================================================================

def read_model(path):
    """Templates and, for each pin, its timing arcs."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    templates = read_templates(text)
    pins = {}
    for name, start, end in groups(text, "pin"):
        arcs = []
        for _, arc_start, arc_end in groups(text, "timing", start, end):
            body = text[arc_start:arc_end]
            kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
            if kind is None:
                raise LibertyError(f"{path}: an arc of {name} has no timing_type")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            arcs.append({
                "type": kind.group(1),
                "related": related.group(1) if related else None,
                "early": "sdf_cond" in body,
                "tables": {table: read_table(body, table)
                           for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
                           if read_table(body, table) is not None},
            })
        pins[name] = arcs
    if not pins:
        raise LibertyError(f"{path}: no pin found")
    return templates, pins
