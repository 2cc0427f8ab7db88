#!/usr/bin/env python3
"""Write a copy of a flat netlist with the nets on one pin of two instances swapped."""

import argparse
import re
import sys


def instance_span(text, name):
    # Synthesis may append a cell kind to a register's name ($_DFF_P_), so that part is optional.
    pattern = r"^\s*\S+\s+\\?" + re.escape(name) + r"(\$\S*)?\s*\("
    match = re.search(pattern, text, flags=re.M)
    if not match:
        sys.exit(f"netlist_faults: no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end


def pin_net(text, span, pin):
    body = text[span[0]:span[1]]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not match:
        sys.exit(f"netlist_faults: no pin {pin} in {body.split('(')[0].strip()}")
    return span[0] + match.start(1), span[0] + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=3, metavar=("PIN", "FIRST", "SECOND"), required=True)
    args = parser.parse_args()
    pin, first, second = args.swap

    with open(args.netlist) as source:
        text = source.read()

    first_pin = pin_net(text, instance_span(text, first), pin)
    second_pin = pin_net(text, instance_span(text, second), pin)
    if first_pin[2] == second_pin[2]:
        sys.exit(f"netlist_faults: {first} and {second} share the net on {pin}")

    # the later one first, so the earlier offsets hold
    for start, end, net in sorted([(first_pin[0], first_pin[1], second_pin[2]),
                                   (second_pin[0], second_pin[1], first_pin[2])], reverse=True):
        text = text[:start] + net + text[end:]

    with open(args.output, "w") as out:
        out.write(text)
    print(f"netlist_faults: {pin} of {first} ({first_pin[2]}) and {second} ({second_pin[2]}) swapped")


if __name__ == "__main__":
    main()
