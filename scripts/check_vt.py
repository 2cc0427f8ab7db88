#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF."""

import argparse
import re
import sys

LIMIT = 0.25
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or gate-level Verilog")
    arguments = parser.parse_args()
    try:
        with open(arguments.design) as handle:
            text = handle.read()
        masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"FAIL vt-check: cannot read {arguments.design}: {error}")
        return 1

    # Physical-only cells carry no logic, so they count in neither figure
    cells = [master for master in masters if KIT_CELL.match(master) and not PHYSICAL.match(master)]
    if not cells:
        print(f"FAIL vt-check: no standard cells found in {arguments.design}")
        return 1
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} vt-check: SLVT {slvt} of {len(cells)} cells, {100 * share:.1f}% "
          f"(limit {100 * LIMIT:.0f}%) in {arguments.design}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
