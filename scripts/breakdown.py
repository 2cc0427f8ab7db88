#!/usr/bin/env python3
"""Area, power, Vt and hold-buffer breakdown of a routed layout.

Reads the final DEF (cells and connectivity), the kit's LEFs (cell sizes and pin
directions) and, when given, sign-off's power table (power/instances.tsv, one row
for each instance at the typical corner on the workload). Writes a reStructuredText
record with:

- power by group (clock network, registers, combinational logic, SRAMs) and by kind
  (internal, switching, leakage), with the fixed SRAM power of power.macro_mw apart;
- the Vt mix, by count and by area;
- cell area by kind (logic, registers, hold buffers, repair buffers, clock cells,
  taps and end caps), with the SRAMs apart;
- hold buffers by endpoint class, found by tracing each one back through buffers to
  its source and forward to its timing endpoints.

With --hold-limit N it is also a check: it prints PASS or FAIL hold-buffers and fails
when more than N hold buffers stand, or when anything it needs cannot be read.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

CLOCK_PORTS = ("core_clk", "ch_clk", "pclk", "scan_clk")
# Hold delay comes from the router's hold repair (hold<N>) and, in release 1.2, from
# the flow's own port-net hold cells (hold_port_*): both count.
HOLD = re.compile(r"^hold")
# Buffers that timing and design repair add, and the port buffers
REPAIR = re.compile(r"^(rebuffer|split|input\d|output\d|load\d|wire\d|.*_port_buffer|max_cap|max_length)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|macro_clock_buffer|.*_register_buffer|cts)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|CKINV)")
MACRO = re.compile(r"^fakeram")


class Failure(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "OUTPUT":
                    outputs[name].add(pin.group(1))
                elif direction:
                    inputs[name].add(pin.group(1))
    if not sizes:
        raise Failure("no cell sizes in the LEFs")
    return sizes, outputs, inputs


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        raise Failure(f"{path}: no UNITS, COMPONENTS or NETS section")
    dbu = float(units.group(1))
    cells = {}
    places = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        cells[name] = match.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            places[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    connections = []
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        connections.append((match.group(1).replace("\\", ""), pins))
    if not cells or not connections:
        raise Failure(f"{path}: empty COMPONENTS or NETS")
    return cells, places, connections


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line")
            power[fields[0]] = tuple(float(value) for value in fields[2:5])
    if not power:
        raise Failure(f"{path}: no rows")
    return power


def read_macro_mw(paths):
    fixed = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*macro_mw\.(\S+)\s*=\s*([\d.]+)", line)
                if match:
                    fixed[match.group(1)] = float(match.group(2))
    return fixed


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro/other"


class Design:
    def __init__(self, cells, connections, outputs, inputs):
        self.cells = cells
        self.driver = {}          # net -> (inst, pin) or ("PIN", port)
        self.sinks = collections.defaultdict(list)
        self.net_of = {}          # (inst, pin) -> net
        for net, pins in connections:
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    # an input port drives its net, an output port is a sink
                    self.driver.setdefault(net, (inst, pin))
                    continue
                master = cells.get(inst)
                if master is None:
                    raise Failure(f"net {net} names unknown instance {inst}")
                if pin in outputs[master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
            for inst, pin in pins:
                if inst == "PIN" and self.driver.get(net) != (inst, pin):
                    self.sinks[net].append((inst, pin))
        self.outputs = outputs
        self.inputs = inputs

    def output_nets(self, inst):
        master = self.cells[inst]
        return [self.net_of[(inst, pin)] for pin in self.outputs[master] if (inst, pin) in self.net_of]

    def input_net(self, inst, pin):
        return self.net_of.get((inst, pin))

    def clock_network(self):
        """Cells on a clock path: from the clock ports through buffers, gates and
        muxes up to register and SRAM clock pins."""
        network = set()
        queue = []
        for net, (inst, pin) in self.driver.items():
            if inst == "PIN" and pin in CLOCK_PORTS:
                queue.append(net)
        seen = set(queue)
        while queue:
            net = queue.pop()
            for inst, pin in self.sinks[net]:
                if inst == "PIN":
                    continue
                master = self.cells[inst]
                if MACRO.match(master) or (SEQUENTIAL.match(master) and not master.startswith("ICG")):
                    continue
                if master.startswith("ICG") and pin != "CLK":
                    continue
                network.add(inst)
                for out in self.output_nets(inst):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return network


def classify_hold(design, hold_cells):
    """(source, endpoint) class of each hold buffer."""

    def source(inst):
        # back through buffers to the first cell that is not one
        for _ in range(200):
            master = design.cells[inst]
            pins = sorted(design.inputs[master])
            net = design.input_net(inst, pins[0]) if pins else None
            driver = design.driver.get(net) if net else None
            if driver is None:
                return "undriven"
            dinst, dpin = driver
            if dinst == "PIN":
                port = re.sub(r"\[\d+\]$", "", dpin)
                return f"port {port}"
            dmaster = design.cells[dinst]
            if MACRO.match(dmaster):
                return "SRAM"
            if SEQUENTIAL.match(dmaster):
                return "register"
            if BUFFER.match(dmaster):
                inst = dinst
                continue
            return "logic"
        return "buffer loop"

    memo = {}

    def endpoints(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        kinds = set()
        for inst, pin in design.sinks[net]:
            if inst == "PIN":
                kinds.add("output port")
                continue
            master = design.cells[inst]
            if MACRO.match(master):
                kinds.add("SRAM")
            elif SEQUENTIAL.match(master):
                if pin == "SI":
                    kinds.add("scan in")
                elif pin == "SE":
                    kinds.add("scan enable")
                elif pin in ("D",):
                    kinds.add("register")
                else:
                    kinds.add(f"register {pin}")
            elif depth < 60:
                for out in design.output_nets(inst):
                    kinds |= endpoints(out, depth + 1)
        memo[net] = frozenset(kinds)
        return memo[net]

    classes = collections.Counter()
    for inst in hold_cells:
        src = source(inst)
        ends = set()
        for out in design.output_nets(inst):
            ends |= endpoints(out)
        if "scan in" in ends and len(ends) == 1:
            kind = "shift (scan in)"
        elif src.startswith("port"):
            kind = f"input {src[5:]} to " + ("/".join(sorted(ends)) or "nothing")
        else:
            kind = f"{src} to " + ("/".join(sorted(ends)) or "nothing")
        classes[kind] += 1
    return classes


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out.append(title)
    out.append("")
    out.append(line)
    out.append("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    out.append(line)
    for row in rows:
        out.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    out.append(line)
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--power", help="sign-off power/instances.tsv")
    parser.add_argument("--config", action="append", default=[], help="sign-off configuration with power.macro_mw")
    parser.add_argument("--label", default="", help="run name printed in the record")
    parser.add_argument("--out", help="write the record here")
    parser.add_argument("--hold-limit", type=int, help="fail above this many hold buffers")
    arguments = parser.parse_args()

    try:
        home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = sorted(glob.glob(f"{home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += sorted(glob.glob(f"{home}/platforms/asap7/lef/fakeram*_256x*.lef"))
        if len(lefs) < 5:
            raise Failure(f"kit LEFs missing under {home}")
        sizes, outputs, inputs = read_lefs(lefs)
        cells, places, connections = read_def(arguments.def_file)
        unknown = sorted({master for master in cells.values() if master not in sizes})
        if unknown:
            raise Failure(f"cells without a LEF size: {unknown[:5]}")
        design = Design(cells, connections, outputs, inputs)
        clock = design.clock_network()
        power = read_power(arguments.power) if arguments.power else None
        fixed = read_macro_mw(arguments.config)
    except (OSError, Failure) as error:
        print(f"FAIL hold-buffers: {error}")
        return 1

    def kind_of(inst, master):
        if MACRO.match(master):
            return "SRAM"
        if PHYSICAL.match(master):
            return "filler" if master.startswith(("FILLER", "DECAP")) else "tap"
        if inst.startswith("PHY_") or master.startswith("TAPCELL"):
            return "tap"
        if inst in clock or CLOCK_NAMES.match(inst):
            return "clock cell"
        if HOLD.match(inst):
            return "hold buffer"
        if REPAIR.match(inst):
            return "repair buffer"
        if inst.startswith("spare_"):
            return "spare cell"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    kinds = {inst: kind_of(inst, master) for inst, master in cells.items()}
    order = ["logic", "register", "hold buffer", "repair buffer", "clock cell", "spare cell", "tap", "SRAM"]
    count = collections.Counter(kinds.values())
    area = collections.Counter()
    for inst, kind in kinds.items():
        area[kind] += sizes[cells[inst]]
    out = []
    title = "Breakdown" + (f" of {arguments.label}" if arguments.label else "")
    out += [title, "=" * len(title), ""]
    out.append(f"Generated by scripts/breakdown.py from {arguments.def_file}"
               + (f" and {arguments.power}" if power else "") + "; do not edit.")
    out.append("")
    standard = [k for k in order if k not in ("SRAM",)]
    rows = []
    for kind in order:
        rows.append([kind, f"{count[kind]:,}", f"{area[kind]:,.1f}"])
    total_cells = sum(count[k] for k in standard)
    total_area = sum(area[k] for k in standard)
    rows.append(["standard cells (without filler)", f"{total_cells:,}", f"{total_area:,.1f}"])
    table("Cell area by kind", ["Kind", "Cells", "Area (um2)"], rows, out)

    # Vt mix, over standard cells that carry logic (no taps, no filler)
    vt_count = collections.Counter()
    vt_area = collections.Counter()
    vt_kind = collections.defaultdict(collections.Counter)
    for inst, kind in kinds.items():
        if kind in ("SRAM", "tap", "filler"):
            continue
        vt = vt_of(cells[inst])
        vt_count[vt] += 1
        vt_area[vt] += sizes[cells[inst]]
        vt_kind[kind][vt] += 1
    n = sum(vt_count.values())
    rows = [[vt, f"{vt_count[vt]:,}", f"{100 * vt_count[vt] / n:.1f}%", f"{vt_area[vt]:,.1f}"]
            for vt in ("LVT", "RVT", "SLVT") if vt_count[vt]]
    table("Vt mix (standard cells without taps and filler)", ["Vt", "Cells", "Share", "Area (um2)"], rows, out)
    rows = [[kind] + [f"{vt_kind[kind][vt]:,}" for vt in ("LVT", "RVT", "SLVT")]
            for kind in order if kind in vt_kind]
    table("Vt by kind (cells)", ["Kind", "LVT", "RVT", "SLVT"], rows, out)

    if power is not None:
        missing = [inst for inst in cells if inst not in power and kinds[inst] not in ("filler",)]
        if missing:
            print(f"FAIL hold-buffers: {len(missing)} instances have no power row, e.g. {missing[:3]}")
            return 1
        groups = {"logic": "combinational", "hold buffer": "combinational", "repair buffer": "combinational",
                  "spare cell": "combinational", "register": "registers", "clock cell": "clock network",
                  "SRAM": "SRAMs", "tap": "combinational", "filler": "combinational"}
        by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        by_module = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        for inst, kind in kinds.items():
            values = power.get(inst, (0.0, 0.0, 0.0))
            for i in range(3):
                by_group[groups[kind]][i] += values[i]
                by_kind[kind][i] += values[i]
            if kind == "register":
                module = inst.split(".")[0] if "." in inst else "(top)"
                module = re.sub(r"\[\d+\]", "[*]", module)
                for i in range(3):
                    by_module[module][i] += values[i]
        macros = collections.Counter(master for master in cells.values() if MACRO.match(master))
        fixed_mw = sum(fixed.get(master, 0.0) * number for master, number in macros.items())
        rows = []
        grand = [0.0, 0.0, 0.0]
        for group in ("clock network", "registers", "combinational", "SRAMs"):
            values = by_group[group]
            extra = fixed_mw if group == "SRAMs" else 0.0
            rows.append([group] + [f"{1e3 * v:.2f}" for v in values] + [f"{extra:.2f}",
                        f"{1e3 * sum(values) + extra:.2f}"])
            grand = [grand[i] + values[i] for i in range(3)]
        rows.append(["total"] + [f"{1e3 * v:.2f}" for v in grand] + [f"{fixed_mw:.2f}",
                    f"{1e3 * sum(grand) + fixed_mw:.2f}"])
        table("Power by group and kind at the typical corner on the workload (mW)",
              ["Group", "Internal", "Switching", "Leakage", "Fixed SRAM", "Total"], rows, out)
        out.append("Fixed SRAM is power.macro_mw of the sign-off configuration for each SRAM, which sign-off")
        out.append("adds to the SRAMs' Liberty power; the clock network is every cell on a path from a clock")
        out.append("port to a register or SRAM clock pin (tree buffers, OCC and lane clock gates, clock muxes).")
        out.append("")
        rows = [[kind] + [f"{1e3 * v:.3f}" for v in by_kind[kind]] + [f"{1e3 * sum(by_kind[kind]):.3f}"]
                for kind in order if kind in by_kind]
        table("Power by cell kind (mW)", ["Kind", "Internal", "Switching", "Leakage", "Total"], rows, out)
        rows = sorted(by_module.items(), key=lambda item: -sum(item[1]))
        rows = [[module] + [f"{1e3 * v:.3f}" for v in values] + [f"{1e3 * sum(values):.3f}"]
                for module, values in rows]
        table("Register power by top-level instance (mW)", ["Instance", "Internal", "Switching", "Leakage", "Total"],
              rows, out)

    holds = [inst for inst, kind in kinds.items() if kind == "hold buffer"]
    classes = classify_hold(design, holds)
    rows = [[kind, f"{number:,}"] for kind, number in sorted(classes.items(), key=lambda item: -item[1])]
    rows.append(["all", f"{len(holds):,}"])
    table("Hold buffers by class (source to endpoints, traced through buffers and logic)", ["Class", "Cells"], rows, out)
    hold_area = sum(sizes[cells[inst]] for inst in holds)
    out.append(f"Hold buffers: {len(holds):,} cells, {hold_area:,.1f} um2, "
               f"{100 * len(holds) / max(1, total_cells):.1f}% of the standard cells.")
    out.append("")

    text = "\n".join(out)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        print(text)
    if arguments.hold_limit is not None:
        verdict = "PASS" if len(holds) <= arguments.hold_limit else "FAIL"
        print(f"{verdict} hold-buffers: {len(holds):,} hold buffers (limit {arguments.hold_limit:,}) in {arguments.def_file}")
        for kind, number in sorted(classes.items(), key=lambda item: -item[1]):
            print(f"    {number:6,}  {kind}")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
