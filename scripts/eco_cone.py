#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from a synthesized netlist for the ECO stage."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
LIBERTY = re.compile(
    r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)"
    r"|\bpin\s*\(\s*\"?(\w+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)\"?"
    r"|\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]"
)


def read_liberty(paths):
    """Pin directions of every cell, and whether it holds state."""
    outputs = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            if match.group(1):
                cell = match.group(1)
                outputs.setdefault(cell, set())
                pin = None
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3):
                if cell and pin and match.group(3) == "output":
                    outputs[cell].add(pin)
            elif cell:
                stateful.add(cell)
    return outputs, stateful


def pattern_regex(pattern):
    """A name pattern in which only * and ? are wild, since register names hold brackets."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    instances = []
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(connections)}
        instances.append((unescape(name), master, pins))
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("eco_cone: the netlist has assign statements, which this script does not follow")
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="register names as patterns, without the synthesis suffix after $")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, stateful = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)

    # drivers of every net
    driver = {}
    for index, (name, master, pins) in enumerate(instances):
        if master not in outputs:
            sys.exit(f"eco_cone: no Liberty view of {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (index, pin)

    # changed registers and their data nets
    patterns = [pattern_regex(pattern) for pattern in args.register]
    registers = []
    for name, master, pins in instances:
        base = name.split("$")[0]
        if master in stateful and any(pattern.match(base) for pattern in patterns):
            if args.pin not in pins:
                sys.exit(f"eco_cone: register {name} has no pin {args.pin}")
            registers.append((name, pins[args.pin]))
    if not registers:
        sys.exit("eco_cone: no register matches " + " ".join(args.register))
    for text, pattern in zip(args.register, patterns):
        if not any(pattern.match(name.split("$")[0]) for name, _ in registers):
            sys.exit(f"eco_cone: no register matches {text}")

    # walk back through logic to registers, macros and ports
    cone = []
    seen = set()
    leaves = {}
    stack = [net for _, net in registers]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver")
        index, pin = driver[net]
        name, master, pins = instances[index]
        if master in stateful or master.startswith("fakeram"):
            leaves[net] = ("cell", name, pin)
            continue
        if index not in cone:
            cone.append(index)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[master] and other_net:
                stack.append(other_net)

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cone.py from {args.netlist}\n")
        handle.write("set eco_registers {\n")
        for name, net in sorted(registers):
            handle.write(f"  {{{{{name}}} {args.pin} {{{net}}}}}\n")
        handle.write("}\nset eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            handle.write(f"  {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for index in sorted(cone, key=lambda i: instances[i][0]):
            name, master, pins = instances[index]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()) if net)
            handle.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        handle.write("}\n")
    print(f"eco_cone: {len(registers)} registers, {len(cone)} cells, {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
