#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_digest.py
# Digest of the base layers' instances, written and checked
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import io
import os
import re
import sys

# ============================================================================
# Digest format
# ============================================================================

GENERATED = "# Generated file, written by scripts/base_digest.py from the COMPONENTS of a DEF. Do not edit."
COLUMNS = ("name", "master", "x", "y", "orient", "status")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}
KINDS = ("missing", "added", "master changed", "moved", "orientation changed", "status changed")

# Options of a component that leave its masks as they are, with their word counts
SKIPPED = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "ROUTEHALO": 3}

# The one-line form that the layout tool writes, matched before the full parse
PLAIN = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|COVER)"
                   r"\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(N|S|E|W|FN|FS|FE|FW)\s+;\s*")


class DigestError(Exception):
    pass


# ============================================================================
# DEF
# ============================================================================

def line_start(text, match):
    begin = text.rfind("\n", 0, match.start()) + 1
    return not text[begin:match.start()].strip()


def header_field(text, pattern, what, path):
    matches = re.findall(pattern, text, re.M)
    if len(matches) != 1:
        raise DigestError(f"{path}: {len(matches)} {what} statements, not one")
    return matches[0]


def parse_component(words, path, line):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DigestError(f"{path}:{line}: unparsed COMPONENTS line")
    name, master = words[1], words[2]
    place = None
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            raise DigestError(f"{path}:{line}: unparsed COMPONENTS line for {name}")
        option = words[index + 1]
        index += 2
        if option in STATUSES:
            if place is not None or index + 5 > end or words[index] != "(" or words[index + 3] != ")":
                raise DigestError(f"{path}:{line}: unparsed placement of {name}")
            try:
                x = int(words[index + 1])
                y = int(words[index + 2])
            except ValueError:
                raise DigestError(f"{path}:{line}: unparsed origin of {name}")
            orient = words[index + 4]
            if orient not in ORIENTS:
                raise DigestError(f"{path}:{line}: unknown orientation {orient} of {name}")
            place = (x, y, orient, option)
            index += 5
        elif option == "UNPLACED":
            raise DigestError(f"{path}:{line}: {name} is unplaced")
        elif option == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif option in SKIPPED:
            index += SKIPPED[option]
        else:
            raise DigestError(f"{path}:{line}: unparsed option + {option} of {name}")
    if index != end:
        raise DigestError(f"{path}:{line}: unparsed COMPONENTS line for {name}")
    if place is None:
        raise DigestError(f"{path}:{line}: {name} has no placement")
    return name, (master,) + place


def read_def(path):
    try:
        with open(path, "rb") as handle:
            text = handle.read().decode("ascii")
    except (OSError, UnicodeDecodeError) as error:
        raise DigestError(f"{path}: {error}")

    # Header statements
    starts = [match for match in re.finditer(r"COMPONENTS[ \t]+(\d+)[ \t]*;", text) if line_start(text, match)]
    if len(starts) != 1:
        raise DigestError(f"{path}: {len(starts)} COMPONENTS sections, not one")
    start = starts[0]
    head = text[:start.start()]
    design = header_field(head, r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", "DESIGN", path)
    units = header_field(head, r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", "UNITS", path)
    area = header_field(head, r"^[ \t]*DIEAREA[ \t]+([-\d() \t]+);", "DIEAREA", path)
    points = re.fullmatch(r"\s*(?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2,}", area)
    if not points:
        raise DigestError(f"{path}: unparsed DIEAREA")
    die_area = " ".join(area.split())

    # Component statements, each from its dash to its semicolon
    ends = [match for match in re.compile(r"END[ \t]+COMPONENTS\b").finditer(text, start.end())
            if line_start(text, match)]
    if len(ends) != 1:
        raise DigestError(f"{path}: COMPONENTS section with {len(ends)} ends, not one")
    end = ends[0]
    declared = int(start.group(1))
    first_line = text.count("\n", 0, start.end()) + 1
    instances = {}
    pending = []
    pending_line = 0
    for offset, line in enumerate(text[start.end():end.start()].split("\n")):
        plain = None if pending else PLAIN.fullmatch(line)
        if plain:
            name, master, status, x, y, orient = plain.groups()
            if name in instances:
                raise DigestError(f"{path}:{first_line + offset}: {name} appears twice")
            instances[name] = (master, int(x), int(y), orient, status)
            continue
        words = line.split()
        if not words:
            continue
        if not pending:
            pending_line = first_line + offset
        pending.extend(words)
        if words[-1] != ";":
            continue
        name, row = parse_component(pending, path, pending_line)
        if name in instances:
            raise DigestError(f"{path}:{pending_line}: {name} appears twice")
        instances[name] = row
        pending = []
    if pending:
        raise DigestError(f"{path}:{pending_line}: unparsed COMPONENTS line, no closing semicolon")
    if not instances:
        raise DigestError(f"{path}: COMPONENTS section is empty")
    if len(instances) != declared:
        raise DigestError(f"{path}: COMPONENTS declares {declared} instances and holds {len(instances)}")
    return {"design": design, "units": units, "diearea": die_area, "instances": instances}


# ============================================================================
# Digest file
# ============================================================================

def digest_body(layout):
    lines = [
        f"# design {layout['design']}",
        f"# units {layout['units']}",
        f"# diearea {layout['diearea']}",
        f"# instances {len(layout['instances'])}",
        "\t".join(COLUMNS),
    ]
    for name in sorted(layout["instances"]):
        master, x, y, orient, status = layout["instances"][name]
        lines.append(f"{name}\t{master}\t{x}\t{y}\t{orient}\t{status}")
    return ("\n".join(lines) + "\n").encode("ascii")


def write_digest(layout, path):
    body = digest_body(layout)
    text = f"{GENERATED}\n# sha256 {hashlib.sha256(body).hexdigest()}\n".encode("ascii") + body

    # The gzip header carries no name and no date, so one DEF always gives
    # the same bytes.
    if path.endswith(".gz"):
        buffer = io.BytesIO()
        with gzip.GzipFile(filename="", mode="wb", fileobj=buffer, compresslevel=9, mtime=0) as handle:
            handle.write(text)
        text = buffer.getvalue()
    temporary = f"{path}.new"
    try:
        with open(temporary, "wb") as handle:
            handle.write(text)
        os.replace(temporary, path)
    except OSError as error:
        raise DigestError(f"{path}: {error}")
    return len(text)


def read_digest(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
        text = data.decode("ascii")
    except (OSError, EOFError, gzip.BadGzipFile, UnicodeDecodeError) as error:
        raise DigestError(f"{path}: {error}")

    # Header and checksum
    lines = text.split("\n")
    if len(lines) < 8 or lines[-1] != "":
        raise DigestError(f"{path}: too short or cut off")
    if lines[0] != GENERATED:
        raise DigestError(f"{path}: first line is not the generated-file header")
    stored = re.fullmatch(r"# sha256 ([0-9a-f]{64})", lines[1])
    if not stored:
        raise DigestError(f"{path}: no sha256 line")
    body = "\n".join(lines[2:]).encode("ascii")
    if hashlib.sha256(body).hexdigest() != stored.group(1):
        raise DigestError(f"{path}: checksum mismatch, the digest was edited or damaged")
    fields = {}
    for key, line in zip(("design", "units", "diearea", "instances"), lines[2:6]):
        match = re.fullmatch(rf"# {key} (\S.*)", line)
        if not match:
            raise DigestError(f"{path}: no {key} line")
        fields[key] = match.group(1)
    if lines[6] != "\t".join(COLUMNS):
        raise DigestError(f"{path}: unknown columns")

    # Rows
    instances = {}
    for number, line in enumerate(lines[7:-1], start=8):
        row = line.split("\t")
        if len(row) != len(COLUMNS) or row[4] not in ORIENTS or row[5] not in STATUSES:
            raise DigestError(f"{path}:{number}: unparsed row")
        try:
            instances[row[0]] = (row[1], int(row[2]), int(row[3]), row[4], row[5])
        except ValueError:
            raise DigestError(f"{path}:{number}: unparsed origin")
    if not instances:
        raise DigestError(f"{path}: no instances")
    if str(len(instances)) != fields["instances"] or len(instances) != len(lines) - 8:
        raise DigestError(f"{path}: {fields['instances']} instances declared, {len(lines) - 8} rows, "
                          f"{len(instances)} names")
    fields["instances"] = instances
    return fields


# ============================================================================
# Comparison
# ============================================================================

def compare(layout, digest):
    design_changes = []
    for key, label in (("design", "design"), ("units", "units"), ("diearea", "die area")):
        if layout[key] != digest[key]:
            design_changes.append(f"{label} changed: {digest[key]} to {layout[key]}")

    found = {kind: [] for kind in KINDS}
    changed = set()
    new = layout["instances"]
    old = digest["instances"]
    for name in sorted(old.keys() - new.keys()):
        found["missing"].append(f"{name} {old[name][0]}")
    for name in sorted(new.keys() - old.keys()):
        found["added"].append(f"{name} {new[name][0]}")
    for name in sorted(old.keys() & new.keys()):
        was = old[name]
        now = new[name]
        if was == now:
            continue
        changed.add(name)
        if was[0] != now[0]:
            found["master changed"].append(f"{name} {was[0]} to {now[0]}")
        if was[1:3] != now[1:3]:
            found["moved"].append(f"{name} {now[0]} ( {was[1]} {was[2]} ) to ( {now[1]} {now[2]} )")
        if was[3] != now[3]:
            found["orientation changed"].append(f"{name} {now[0]} {was[3]} to {now[3]}")
        if was[4] != now[4]:
            found["status changed"].append(f"{name} {now[0]} {was[4]} to {now[4]}")
    touched = len(old.keys() ^ new.keys()) + len(changed)
    return design_changes, found, touched


# ============================================================================
# Modes
# ============================================================================

def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def run_write(args):
    layout = read_def(args.def_file)
    size = write_digest(layout, args.digest)
    print(f"base_digest: wrote {args.digest}, {len(layout['instances'])} instances, {size} bytes")
    return 0


def run_check(args):
    digest = read_digest(args.digest)
    layout = read_def(args.def_file)
    design_changes, found, touched = compare(layout, digest)
    count = len(design_changes) + sum(len(items) for items in found.values())
    print(f"base_digest: {args.def_file} against {args.digest}")
    print(f"base_digest: {len(layout['instances'])} instances in the DEF, {len(digest['instances'])} in the digest")
    if count == 0:
        print("base_digest: PASS, every instance matches")
        return 0
    for change in design_changes:
        print(change)
    for kind in KINDS:
        items = found[kind]
        if not items:
            continue
        listed = "" if len(items) <= args.show or args.show < 1 else f", the first {args.show} listed"
        print(f"base_digest: {kind} in {plural(len(items), 'instance')}{listed}")
        for item in items[:args.show]:
            print(f"{kind}: {item}")
    spread = f" in {plural(touched, 'instance')}" if touched else ""
    print(f"base_digest: FAIL, {plural(count, 'difference')}{spread}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Write or check the digest of a DEF's placed instances.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the digest of a DEF")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--digest", required=True, help="output file, gzip-compressed if it ends in .gz")
    check = modes.add_parser("check", help="check a DEF against a digest")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--digest", required=True)
    check.add_argument("--show", type=int, default=10, help="differences listed of each kind")
    args = parser.parse_args()

    try:
        return run_write(args) if args.mode == "write" else run_check(args)
    except DigestError as error:
        print(f"base_digest: cannot run: {error}")
        print("base_digest: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
