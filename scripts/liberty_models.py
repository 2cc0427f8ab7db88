#!/usr/bin/env python3
"""Write zero-delay Verilog models of Liberty cells for netlist simulation.

Flops and latches update with nonblocking assignments, so a chain of flops on
clocks of different buffer depths shifts by one stage per edge.
"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def groups(text, kind):
    """Yield (name, body) of each group 'kind (name) { ... }' at any depth."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1).strip(), text[match.end():position - 1]


def attribute(body, key):
    match = re.search(r"(?<![\w_])" + key + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(text):
    """Liberty boolean expression to Verilog."""
    text = re.sub(r"([\w\]]+|\))\s*'", r"!\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # juxtaposition is AND
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    return text


def outer_pins(body):
    """Pins of a cell, without the bodies of nested groups other than the pin's own."""
    pins = []
    for name, pin_body in groups(body, "pin"):
        nested = re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", "", pin_body)
        pins.append((name, attribute(nested, "direction"), attribute(nested, "function")))
    return pins


def cell_model(name, body):
    pins = outer_pins(body)
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    ports = ", ".join([f"output wire {pin}" for pin, _ in outputs] + [f"input wire {pin}" for pin in inputs])
    lines = [f"module {name} ({ports});"]

    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        # The statetable is not read: the positive-edge precontrol gate is written out.
        enables = " | ".join(pin for pin in inputs if pin != "CLK")
        lines += ["  reg IQ;",
                  f"  always @(CLK or {enables.replace(' | ', ' or ')})",
                  f"    if (!CLK) IQ <= {enables};"]
        lines += [f"  assign {pin} = CLK & IQ;" for pin, _ in outputs]
        return "\n".join(lines + ["endmodule", ""])

    for ff_vars, ff_body in groups(body, "ff"):
        state, state_n = [part.strip() for part in ff_vars.split(",")]
        clock = expression(attribute(ff_body, "clocked_on"))
        next_state = expression(attribute(ff_body, "next_state"))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        both = attribute(ff_body, "clear_preset_var1") or "L"
        lines += [f"  reg {state};", f"  wire {state_n} = ~{state};", f"  wire next_clock = {clock};"]
        events = ["posedge next_clock"]
        if clear:
            lines.append(f"  wire next_clear = {expression(clear)};")
            events.append("posedge next_clear")
        if preset:
            lines.append(f"  wire next_preset = {expression(preset)};")
            events.append("posedge next_preset")
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        if clear and preset:
            value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
            lines.append(f"    if (next_clear && next_preset) {state} <= {value};")
            keyword = "else if"
        if clear:
            lines.append(f"    {keyword} (next_clear) {state} <= 1'b0;")
            keyword = "else if"
        if preset:
            lines.append(f"    {keyword} (next_preset) {state} <= 1'b1;")
            keyword = "else if"
        lines.append(f"    {'else ' if keyword != 'if' else ''}{state} <= {next_state};")
    for latch_vars, latch_body in groups(body, "latch"):
        state, state_n = [part.strip() for part in latch_vars.split(",")]
        enable = expression(attribute(latch_body, "enable"))
        data = expression(attribute(latch_body, "data_in"))
        lines += [f"  reg {state};", f"  wire {state_n} = ~{state};",
                  "  always @*", f"    if ({enable}) {state} <= {data};"]

    for pin, function in outputs:
        if function is None:
            return None
        lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--cells", help="netlist whose masters are the only cells written")
    args = parser.parse_args()

    wanted = None
    if args.cells:
        wanted = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", read_text(args.cells), flags=re.M))

    written = {}
    skipped = []
    for library in args.libraries:
        for name, body in groups(read_text(library), "cell"):
            if name in written or (wanted is not None and name not in wanted):
                continue
            model = cell_model(name, body)
            if model is None:
                skipped.append(name)
                continue
            written[name] = model

    with open(args.output, "w") as out:
        out.write("// Written by scripts/liberty_models.py from the kit's Liberty files\n")
        out.write("`timescale 1ns/1ps\n")
        out.write("".join(written[name] for name in sorted(written)))
    print(f"liberty_models: {len(written)} cells written, {len(skipped)} without a function")
    if skipped:
        print("liberty_models: no model for " + " ".join(sorted(skipped)), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
