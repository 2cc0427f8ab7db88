#!/usr/bin/env python3
"""Sort the setup paths of scripts/path_report.tcl into classes and write them as tables.

Each path is the worst to its endpoint in one mode at SS. A class is taken from
the units at the path's two ends and from the SRAMs that it passes, in the order
of CLASSES, so that a path meets the first class that fits. For each class and
mode the table gives the endpoints in the report, the worst slack, the endpoints
under 0 and under NEAR ps, and the worst path's ends, logic depth (cells on the
path) and the share of its data delay that is wire.
"""

import argparse
import re
import sys

NEAR = 50.0
MODES = ("func", "shift", "capture")


def unit(name):
    """The instance at the top of a pin name, or the port's bus name."""
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    return re.sub(r"\[\d+\]$", "", name.split("/", 1)[0])


def classify(path):
    ends = {unit(path["start"]), unit(path["end"])}
    cells = path["cells_seen"]
    if path["group"] == "path delay" or path["group"] == "asynchronous":
        return "bounded crossings and resets"
    if cells & {"fakeram_256x128", "fakeram7_256x256"}:
        return "bank SRAM paths (accumulation loop)"
    if "fakeram_256x64" in cells:
        return "table SRAM paths (LLR select)"
    if ends & {"u_map_west", "u_map_south", "u_table", "llr_data", "llr_valid", "llr_ready", "llr_last"} or \
            any(name.startswith("llr_") for name in ends):
        return "mapper halves, LLR select and LLR port"
    if ends & {"gen_lane", "u_scheduler"}:
        return "scheduler and lanes (the crossbar)"
    if ends & {"u_ingress", "u_aligner"} or any(name.startswith("in_") for name in ends):
        return "ingress FIFO, aligner and in_ ports"
    if ends & {"u_tracker", "u_mapper_ctrl"}:
        return "slot tracker and mapper control"
    if ends & {"u_apb_bridge", "u_apb_regs", "u_core_regs"} or any(name.startswith("apb_") for name in ends):
        return "APB bridge and registers"
    if any(re.search(r"occ|rst|scan", name) for name in ends):
        return "OCC, resets and scan"
    return "other"


def read_paths(report):
    paths = []
    mode = None
    current = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("MODE "):
                mode = line.split()[1]
                continue
            if line.startswith("Startpoint:"):
                current = {"start": line.split(":", 1)[1].split("(")[0].strip(), "end": None, "group": None,
                           "mode": mode, "cells": 0, "wire": 0.0, "arrival": None, "launch": 0.0,
                           "cells_seen": set(), "in_data": True}
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split(":", 1)[1].split("(")[0].strip()
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line and current["arrival"] is None:
                current["arrival"] = float(line.split()[0])
                current["in_data"] = False
            elif re.search(r"slack \((MET|VIOLATED)\)", line):
                current["slack"] = float(line.split()[0])
                if None in (current["end"], current["group"], current["arrival"], current["mode"]):
                    sys.exit(f"FAIL path-classes: unparsed path ending '{line.strip()}' in {report}")
                paths.append(current)
                current = None
            elif current["in_data"]:
                cell = re.search(r"\(([A-Za-z0-9_]+)\)\s*$", line)
                fields = line.split()
                if cell:
                    current["cells_seen"].add(cell.group(1))
                # output pins carry a fanout before the delay; input pins do not
                pin = re.match(r"^\s+(\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)", line)
                if pin and cell:
                    if pin.group(1):
                        current["cells"] += 1
                    else:
                        current["wire"] += float(pin.group(2))
                elif "clock network delay" in line and fields:
                    current["launch"] = float(fields[1])
    if current is not None:
        sys.exit(f"FAIL path-classes: a path without slack at the end of {report}")
    if not paths:
        sys.exit(f"FAIL path-classes: no path in {report}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="output of scripts/path_report.tcl")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what was timed, for the generated-by line")
    arguments = parser.parse_args()
    paths = read_paths(arguments.report)
    seen_modes = {path["mode"] for path in paths}
    missing = [mode for mode in MODES if mode not in seen_modes]
    if missing:
        sys.exit(f"FAIL path-classes: no path of mode {', '.join(missing)} in {arguments.report}")
    classes = {}
    for path in paths:
        path["class"] = classify(path)
        classes.setdefault(path["class"], []).append(path)
    print(f".. Generated by scripts/path_classes.py from scripts/path_report.tcl on {arguments.source}.\n")
    print(f"{arguments.title}\n{'-' * len(arguments.title)}\n")
    print(".. list-table::\n   :header-rows: 1\n   :widths: 24 7 7 7 7 7 29 5 6\n")
    print("   * - Class\n     - Mode\n     - Ends\n     - Worst (ps)\n     - Under 0\n"
          f"     - Under {NEAR:.0f}\n     - Worst path\n     - Depth\n     - Wire")
    order = sorted(classes, key=lambda name: min(path["slack"] for path in classes[name]))
    for name in order:
        for mode in MODES:
            group = [path for path in classes[name] if path["mode"] == mode]
            if not group:
                continue
            worst = min(group, key=lambda path: path["slack"])
            data = worst["arrival"] - worst["launch"]
            share = 100.0 * worst["wire"] / data if data > 0 else 0.0
            print(f"   * - {name}\n     - {mode}\n     - {len(group)}\n     - {worst['slack']:+.1f}\n"
                  f"     - {sum(path['slack'] < 0 for path in group)}\n"
                  f"     - {sum(path['slack'] < NEAR for path in group)}\n"
                  f"     - ``{worst['start']}`` to ``{worst['end']}``\n     - {worst['cells']}\n"
                  f"     - {share:.0f}%")
    print()


if __name__ == "__main__":
    main()
