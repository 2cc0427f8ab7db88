#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports and cells taken out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="output port that becomes an internal wire")
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="master whose instances are left out (physical cells)")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # ports
    for port in args.remove_port:
        name = re.escape(port)
        text, listed = re.subn(r"(\(|,)\s*" + name + r"\s*(?=[,)])",
                               lambda match: match.group(1), text, count=1)
        text = re.sub(r"\(\s*,", "(", text, count=1) if listed else text
        text = re.sub(r",(\s*)\)\s*;", r"\1);", text, count=1) if listed else text
        text, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;",
                                 r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if not listed or not declared:
            sys.exit(f"netlist_copy: port {port} not found in {args.netlist}")

    # physical cells
    dropped = 0
    for master in args.drop_cell:
        text, count = re.subn(r"^\s*" + re.escape(master) + r"\s+\S+\s*\(\s*\)\s*;\n", "",
                              text, flags=re.M)
        dropped += count

    with open(args.output, "w") as out:
        out.write(text)
    print(f"netlist_copy: {len(args.remove_port)} ports removed, {dropped} cells dropped")


if __name__ == "__main__":
    main()
