#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced from the netlist and shifted in simulation
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 8
PERIOD_NS = 10.0
FLUSH_MARGIN = 8
PATTERN_BITS = 96


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: unparsed text at {token[1]!r}, expected {wanted!r}")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


def read_range(reader):
    reader.take("[")
    high = int(reader.take(kind="number")[1])
    low = high
    if reader.peek()[1] == ":":
        reader.take(":")
        low = int(reader.take(kind="number")[1])
    reader.take("]")
    return high, low


def read_net(reader):
    kind, value, line = reader.peek()
    if kind == "const":
        reader.take()
        return ["const:" + value.split("'")[1][1:].lower()]
    if kind != "name":
        reader.fail(f"unparsed connection at {value!r}")
    reader.take()
    if reader.peek()[1] == "[":
        high, low = read_range(reader)
        step = 1 if low >= high else -1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    return [value]


def read_expression(reader):
    if reader.peek()[1] == "{":
        reader.take("{")
        nets = read_net(reader)
        while reader.peek()[1] == ",":
            reader.take(",")
            nets += read_net(reader)
        reader.take("}")
        return nets
    if reader.peek()[1] == ")":
        return []
    return read_net(reader)


def read_netlist(path):
    """Cells as {instance: (cell, {pin: [nets]})}, ports and aliases."""
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} is missing")
    with open(path) as handle:
        reader = Reader(tokenize(handle.read(), path), path)
    if not reader.tokens:
        raise NetlistError(f"netlist {path} is empty")
    instances = {}
    ports = {}
    aliases = []
    reader.take("module")
    top = reader.take(kind="name")[1]
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take(kind="name")
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    while reader.peek()[1] != "endmodule":
        kind, word, line = reader.peek()
        if kind == "end":
            reader.fail("netlist ends before endmodule")
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            bits = None
            if reader.peek()[1] == "[":
                bits = read_range(reader)
            while True:
                name = reader.take(kind="name")[1]
                if word != "wire":
                    if bits is None:
                        ports[name] = word
                    else:
                        step = 1 if bits[1] >= bits[0] else -1
                        for bit in range(bits[0], bits[1] + step, step):
                            ports[f"{name}[{bit}]"] = word
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif word == "assign":
            reader.take()
            left = read_net(reader)
            reader.take("=")
            right = read_expression(reader)
            reader.take(";")
            if len(left) != len(right):
                reader.fail("assign of unequal widths")
            aliases += list(zip(left, right))
        elif kind == "name":
            cell = reader.take()[1]
            name = reader.take(kind="name")[1]
            pins = {}
            reader.take("(")
            while reader.peek()[1] == ".":
                reader.take(".")
                pin = reader.take(kind="name")[1]
                reader.take("(")
                pins[pin] = read_expression(reader)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if name in instances:
                reader.fail(f"instance {name} appears twice")
            instances[name] = (cell, pins)
        else:
            reader.fail(f"unparsed statement at {word!r}")
    reader.take("endmodule")
    if reader.peek()[0] != "end":
        reader.fail("text after endmodule")
    return top, instances, ports, aliases


# ============================================================================
# Cell models
# ============================================================================

def model_blocks(text, keyword):
    """Names and texts of the modules or primitives in a model file."""
    matches = list(re.finditer(rf"^\s*{keyword}\s+(\w+)\b.*?^\s*end{keyword}\b", text, re.S | re.M))
    return [match.group(1) for match in matches], [match.group(0) for match in matches]


def output_pins(block):
    outputs = set()
    text = re.sub(r"//[^\n]*|\[[^\]]*\]", " ", block)
    for statement in text.split(";"):
        direction = None
        for part in re.split(r"[,()]", statement):
            words = part.split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            elif words and words[0] in ("module", "primitive", "wire", "reg", "logic"):
                direction = None
            if direction == "output" and words:
                outputs.add(words[-1])
    return outputs


def build_library(cell_dir, threshold_tags, out_path):
    """One model file with each primitive once and every cell in each Vt."""
    files = sorted(glob.glob(os.path.join(cell_dir, "*.v")))
    if not files:
        raise NetlistError(f"no cell models in {cell_dir}")
    primitives = {}
    modules = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        names, blocks = model_blocks(text, "primitive")
        for name, block in zip(names, blocks):
            primitives.setdefault(name, block)
        names, blocks = model_blocks(text, "module")
        for name, block in zip(names, blocks):
            modules.setdefault(name, block)
    outputs = {}
    text = ["`timescale 1ns/1ps"] + list(primitives.values())
    for name, block in modules.items():
        match = re.match(r"(\w+)_ASAP7_75t_R$", name)
        variants = [(name, block)]
        if match:
            variants = [(f"{match.group(1)}_ASAP7_75t_{tag}",
                         block.replace(name, f"{match.group(1)}_ASAP7_75t_{tag}"))
                        for tag in threshold_tags]
        for variant, body in variants:
            text.append(body)
            outputs[variant] = output_pins(body)
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return outputs


# ============================================================================
# Chain tracing
# ============================================================================

def drivers_of(instances, ports, aliases, outputs):
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise NetlistError(f"no model of cell {cell} (instance {name})")
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = ("pin", name, pin)
    for left, right in aliases:
        drivers[left] = ("alias", right, None)
    return drivers


def trace_chain(index, instances, drivers):
    """Flops from scan_in to scan_out, and the count of inversions on the way."""
    flops = []
    latches = []
    inversions = 0
    net = f"scan_out[{index}]"
    for _ in range(1000000):
        if net not in drivers:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        kind, name, pin = drivers[net]
        if kind == "port":
            if name != f"scan_in[{index}]":
                raise NetlistError(f"chain {index} starts at port {name}")
            flops.reverse()
            return flops, latches, inversions
        if kind == "alias":
            net = name
            continue
        cell, pins = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"][0]
        elif cell.startswith("DLL") and pin == "Q":
            latches.append(name)
            net = pins["D"][0]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"][0]
        else:
            raise NetlistError(f"chain {index} passes through {cell} {name} pin {pin}")
    raise NetlistError(f"chain {index} does not end")


def reported_lengths(path):
    if not os.path.isfile(path):
        raise NetlistError(f"scan report {path} is missing")
    lengths = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan chains: ([\d ]+) flops, lockup latch on chain (-?\d+)", line)
            if match:
                lengths = ([int(word) for word in match.group(1).split()], int(match.group(2)))
    if lengths is None:
        raise NetlistError(f"{path} has no scan chain line")
    return lengths


# ============================================================================
# Simulation
# ============================================================================

def write_chain_package(path, chains, cycles):
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inverted = ", ".join(str(inversions % 2) for _, _, inversions in chains)
    with open(path, "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"  localparam int FLUSH_MARGIN = {FLUSH_MARGIN};\n")
        handle.write(f"  localparam int PATTERN_BITS = {PATTERN_BITS};\n")
        handle.write(f"  localparam int CYCLES = {cycles};\n")
        handle.write(f"  localparam real PERIOD_NS = {PERIOD_NS};\n")
        handle.write("endpackage\n")


def judge(log_path, returncode):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("SCAN CHAIN") or line.startswith("SCAN ERROR"):
            print(line)
    passed = any(line.strip() == "SCAN PASS" for line in lines)
    failed = any("SCAN FAIL" in line or "SCAN ERROR" in line for line in lines)
    if returncode != 0 or failed or not passed:
        tail = "\n".join(lines[-15:])
        print(f"scan shift failed (exit {returncode}), last lines of {log_path}:\n{tail}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="layout log with the scan chain line")
    parser.add_argument("--cells", required=True, help="folder of the platform's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--vt", nargs="+", default=["R", "L"])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that runs the file list OUT/files.f with top scan_shift_tb")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        library = os.path.join(args.out, "cells.v")
        outputs = build_library(args.cells, args.vt, library)
        for path in args.macro_model:
            with open(path) as handle:
                names, blocks = model_blocks(handle.read(), "module")
            for name, block in zip(names, blocks):
                outputs[name] = output_pins(block)
        top, instances, ports, aliases = read_netlist(args.netlist)
        if top != "tpe":
            raise NetlistError(f"netlist top is {top}, not tpe")
        drivers = drivers_of(instances, ports, aliases, outputs)
        chains = [trace_chain(index, instances, drivers) for index in range(CHAINS)]
        lengths, lockup_chain = reported_lengths(args.report)
    except (NetlistError, OSError) as error:
        print(f"scan shift cannot run: {error}")
        return 1

    # every scan flop on exactly one chain, as the layout reported
    problems = []
    on_chain = [flop for flops, _, _ in chains for flop in flops]
    # Spare flip-flops stand off the chains, with their scan pins tied.
    spares = {name for name, (cell, _) in instances.items()
              if cell.startswith("SDFH") and re.match(r"spare_g\d{3}_dff_\d+$", name)}
    scan_flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDFH") and name not in spares]
    if len(set(on_chain)) != len(on_chain):
        problems.append("a flop sits on two chains")
    if spares & set(on_chain):
        problems.append(f"{len(spares & set(on_chain))} spare flops are on a chain")
    print(f"{len(spares)} spare flops off the chains")
    if set(on_chain) != set(scan_flops):
        problems.append(f"{len(set(scan_flops) - set(on_chain))} scan flops are on no chain")
    traced = [len(flops) for flops, _, _ in chains]
    if traced != lengths:
        problems.append(f"traced lengths {traced} differ from the layout's {lengths}")
    latched = [index for index, (_, latches, _) in enumerate(chains) if latches]
    if latched != ([lockup_chain] if lockup_chain >= 0 else []):
        problems.append(f"lockup latches on chains {latched}, layout reports chain {lockup_chain}")
    for index, (flops, latches, inversions) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops, {len(latches)} lockup latch, "
              f"{inversions} inversions, {flops[0]} to {flops[-1]}")
    if problems:
        for problem in problems:
            print(f"scan shift: {problem}")
        if os.path.getmtime(args.report) > os.path.getmtime(args.netlist):
            print(f"scan shift: {args.netlist} is older than {args.report}, so it may come from an earlier layout")
        return 1

    cycles = 2 * (max(traced) + FLUSH_MARGIN) + max(traced) + PATTERN_BITS
    write_chain_package(os.path.join(args.out, "scan_chains_pkg.sv"), chains, cycles)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [library, *args.macro_model, os.path.join(args.out, "scan_chains_pkg.sv"),
                     args.netlist, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "sim.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(args.simulator, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        print(f"scan shift: simulation did not finish in {args.timeout} s")
        return 1
    if not judge(log_path, returncode):
        return 1
    print(f"scan shift passed: {len(chains)} chains, {len(on_chain)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
