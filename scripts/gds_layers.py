"""Per-layer comparison of two GDS files of the block, for a metal-only change.

Cells, instances and the top cell's own shapes are compared layer by layer.
Each layer with a difference is then compared as a mask, flat, by XOR over the
area where its shapes changed. Fails when a layer outside the metal and via
layers from M1 and V1 up differs, or when a file cannot be read.
"""

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

# ASAP7 layer numbers, from the kit's KLayout layer properties
LAYER_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "GCut", 11: "active", 12: "nselect",
    13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3",
    35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary",
    101: "text", 110: "SRAMVT", 235: "die area",
}
DATATYPES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 5: "outline", 251: "pin"}
METAL_LAYERS = {19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def layer_name(layer, datatype):
    return f"{LAYER_NAMES.get(layer, 'layer')} {DATATYPES.get(datatype, 'type')} ({layer}/{datatype})"


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL gds-layers: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL gds-layers: {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL gds-layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def shape_list(cell, layer_index):
    return sorted(str(shape) for shape in cell.shapes(layer_index).each())


def instance_key(inst, layout):
    return f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"


def instance_list(cell, layout):
    return Counter(instance_key(inst, layout) for inst in cell.each_inst())


def changed_instances(top_a, layout_a, top_b, layout_b, layers, changes):
    """Adds the layers and boxes of the top cell's instances (vias among them) that
    are in one file only to changes."""
    list_a = instance_list(top_a, layout_a)
    list_b = instance_list(top_b, layout_b)
    only = {0: list_a - list_b, 1: list_b - list_a}
    for side, (top, layout) in enumerate(((top_a, layout_a), (top_b, layout_b))):
        if not only[side]:
            continue
        for inst in top.each_inst():
            if instance_key(inst, layout) not in only[side]:
                continue
            for key, indexes in layers.items():
                index = indexes[side]
                if index is None:
                    continue
                box = inst.bbox_per_layer(index)
                if not box.empty():
                    entry = changes.setdefault(key, [0, []])
                    entry[0] += 1
                    entry[1].append(box)


def changed_shapes(cell_a, cell_b, index_a, index_b):
    """Count and boxes of the top cell's own shapes that are in one file only."""
    shapes_a = shape_list(cell_a, index_a) if index_a is not None else []
    shapes_b = shape_list(cell_b, index_b) if index_b is not None else []
    if shapes_a == shapes_b:
        return 0, []
    gone = Counter(shapes_a) - Counter(shapes_b)
    added = Counter(shapes_b) - Counter(shapes_a)
    boxes = []
    for cell, index, changed in ((cell_a, index_a, gone), (cell_b, index_b, added)):
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if str(shape) in changed:
                boxes.append(shape.bbox())
    return sum(gone.values()) + sum(added.values()), boxes


def flat_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, boxes):
    """Area in um2 where the two masks differ, inside the changed boxes."""
    region = db.Region()
    for box in boxes:
        region.insert(box.enlarged(100, 100))
    region.merge()
    masks = []
    for layout, top, index in ((layout_a, top_a, index_a), (layout_b, top_b, index_b)):
        mask = db.Region()
        if index is not None:
            for box in region.each():
                clip = db.Region(db.RecursiveShapeIterator(layout, top, index, box.bbox(), False))
                mask += clip & db.Region(box)
        mask.merge()
        masks.append(mask)
    difference = masks[0] ^ masks[1]
    dbu = layout_a.dbu
    return difference.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True, help="report in reStructuredText")
    parser.add_argument("--label", default="", help="run that made the two files")
    args = parser.parse_args()

    layout_a, top_a = read(args.before)
    layout_b, top_b = read(args.after)
    if layout_a.dbu != layout_b.dbu:
        sys.exit(f"FAIL gds-layers: database units differ ({layout_a.dbu} and {layout_b.dbu})")
    if top_a.name != top_b.name:
        sys.exit(f"FAIL gds-layers: top cells differ ({top_a.name} and {top_b.name})")

    layers = {}
    for layout, side in ((layout_a, 0), (layout_b, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    if not layers:
        sys.exit("FAIL gds-layers: no layers")

    # cells below the top: the same names and the same shapes on every layer
    names_a = {cell.name for cell in layout_a.each_cell() if cell.cell_index() != top_a.cell_index()}
    names_b = {cell.name for cell in layout_b.each_cell() if cell.cell_index() != top_b.cell_index()}
    problems = [f"cell {name} only in {args.before}" for name in sorted(names_a - names_b)]
    problems += [f"cell {name} only in {args.after}" for name in sorted(names_b - names_a)]
    cell_layers = set()
    for name in sorted(names_a & names_b):
        cell_a = layout_a.cell(name)
        cell_b = layout_b.cell(name)
        for key, (index_a, index_b) in layers.items():
            shapes_a = shape_list(cell_a, index_a) if index_a is not None else []
            shapes_b = shape_list(cell_b, index_b) if index_b is not None else []
            if shapes_a != shapes_b:
                cell_layers.add(key)
                problems.append(f"cell {name} differs on {layer_name(*key)}")
        if instance_list(cell_a, layout_a) != instance_list(cell_b, layout_b):
            problems.append(f"cell {name} places other cells")

    # the top cell's own shapes and instances, then the mask where they changed
    changes = {key: [0, []] for key in cell_layers}
    changed_instances(top_a, layout_a, top_b, layout_b, layers, changes)
    for key, (index_a, index_b) in layers.items():
        count, boxes = changed_shapes(top_a, top_b, index_a, index_b)
        if count:
            entry = changes.setdefault(key, [0, []])
            entry[0] += count
            entry[1] += boxes
    rows = []
    for key in sorted(changes):
        count, boxes = changes[key]
        index_a, index_b = layers[key]
        area = flat_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, boxes) if boxes else 0.0
        rows.append((key, count, area))

    base = [key for key, _, _ in rows if key[0] not in METAL_LAYERS]
    with open(args.out, "w") as out:
        out.write("GDS layers that differ\n======================\n\n")
        out.write(f"Generated by scripts/gds_layers.py from {args.before} and {args.after}")
        out.write(f" ({args.label}); do not edit.\n\n" if args.label else "; do not edit.\n\n")
        out.write(f"{len(layers)} layers compared. Shapes counts the top cell's shapes that are in one\n"
                  "file only, vias and cells placed in the top cell among them. Mask is the area in\n"
                  "um2 where the flattened layers differ.\n\n")
        if rows:
            width = max(len(layer_name(*key)) for key, _, _ in rows)
            rule = f"{'=' * width}  ======  ========"
            out.write(f"{rule}\n{'Layer'.ljust(width)}  Shapes  Mask\n{rule}\n")
            for key, count, area in rows:
                out.write(f"{layer_name(*key).ljust(width)}  {count:>6}  {area:>8.4f}\n")
            out.write(f"{rule}\n")
        else:
            out.write("No layer differs.\n")
        for problem in problems:
            out.write(f"\n- {problem}")
        out.write("\n")

    print(open(args.out).read())
    if problems or base:
        for problem in problems:
            print(f"FAIL gds-layers: {problem}")
        for key in base:
            print(f"FAIL gds-layers: base layer {layer_name(*key)} differs")
        sys.exit(1)
    masks = ", ".join(layer_name(*key) for key, _, area in rows if area > 0)
    same = ", ".join(layer_name(*key) for key, _, area in rows if area == 0) or "none"
    print(f"PASS gds-layers: {len(rows)} of {len(layers)} layers differ, all metal or via. "
          f"Masks that differ: {masks or 'none'}. Shapes changed under the same mask: {same}")


if __name__ == "__main__":
    main()
