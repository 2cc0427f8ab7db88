#!/usr/bin/env python3
"""Print the [power] source points of the sign-off configuration from the grid settings."""

import re
import sys

# The top level's bumps, an assumption of ours: each rail on a 54 um grid, with
# 16 um pads. A bump feeds the crossings of its rail's M8 and M9 straps under it.
BUMP_PITCH = 54.0
BUMP_PAD = 16.0
# VDD and VSS bumps alternate along each row, half a pitch apart.
RAIL_SHIFT = {"VDD": -BUMP_PITCH / 4, "VSS": BUMP_PITCH / 4}


def settings(path):
    text = open(path).read()
    values = {}
    for name in ("die_side", "core_margin", "strap_pitch_mesh", "strap_offset_mesh"):
        match = re.search(rf"^set {name} ([\d.]+)\s*$", text, re.M)
        if not match:
            sys.exit(f"{path}: no value for {name}")
        values[name] = float(match.group(1))
    return values


def main():
    grid = settings(sys.argv[1] if len(sys.argv) > 1 else "flow/settings.tcl")
    side, margin = grid["die_side"], grid["core_margin"]
    pitch = grid["strap_pitch_mesh"]
    # pdngen starts each mesh layer with VSS at the offset and puts VDD half a pitch on.
    first = {"VSS": margin + grid["strap_offset_mesh"]}
    first["VDD"] = first["VSS"] + pitch / 2
    half_side = side / 2
    # bump rows and columns centred on the bounding square
    count = int(side // BUMP_PITCH)
    start = half_side - (count - 1) * BUMP_PITCH / 2
    centres = [start + index * BUMP_PITCH for index in range(count)]
    for net in ("VDD", "VSS"):
        straps = []
        position = first[net]
        while position < side - margin:
            straps.append(position)
            position += pitch
        points = []
        for bump_x in centres:
            for bump_y in centres:
                x = bump_x + RAIL_SHIFT[net]
                # the L: no bump over the northeast notch
                if x + BUMP_PAD / 2 > half_side - margin and bump_y + BUMP_PAD / 2 > half_side - margin:
                    continue
                under_x = [s for s in straps if abs(s - x) <= BUMP_PAD / 2]
                under_y = [s for s in straps if abs(s - bump_y) <= BUMP_PAD / 2]
                points += [["M9", round(px, 3), round(py, 3)] for px in under_x for py in under_y]
        listed = ", ".join(f'["{layer}", {px:g}, {py:g}]' for layer, px, py in points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
