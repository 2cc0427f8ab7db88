"""Bad inputs for scripts/gds_layers.py: a moved gate shape and a moved cell must
fail, a missing file must fail, and a moved M2 wire must pass with M2 listed."""

import os
import subprocess
import sys

import klayout.db as db

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


def write(name, gate_x=0, wire_x=0, cell_x=0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("INVx1")
    cell.shapes(layout.layer(7, 0)).insert(db.Box(100 + gate_x, 0, 120 + gate_x, 270))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 100, 200, 120))
    top = layout.create_cell("summer_llr")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(cell_x, 0))))
    top.shapes(layout.layer(20, 0)).insert(db.Box(wire_x, 500, wire_x + 1000, 518))
    path = os.path.join(out_dir, name)
    layout.write(path)
    return path


def run(before, after, name):
    report = os.path.join(out_dir, name + ".rst")
    result = subprocess.run([sys.executable, "scripts/gds_layers.py", before, after, "--out", report],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


base = write("base.gds")
cases = [
    ("gate shape moved", write("gate.gds", gate_x=54), 1, "FAIL gds-layers: cell INVx1 differs on gate"),
    ("cell moved", write("cell.gds", cell_x=54), 1, "FAIL gds-layers: base layer gate"),
    ("file missing", os.path.join(out_dir, "none.gds"), 1, "FAIL gds-layers: no file"),
    ("M2 wire moved", write("wire.gds", wire_x=36), 0, "Masks that differ: M2 drawing (20/0)"),
]
failed = 0
for what, after, code, message in cases:
    returncode, text = run(base, after, what.replace(" ", "_"))
    if (returncode != 0) != (code != 0) or message not in text:
        print(f"FAIL gds-layers-cases: {what}: exit {returncode}, expected {code} with '{message}'")
        print(text)
        failed += 1
if failed:
    sys.exit(1)
print(f"PASS gds-layers-cases: {len(cases)} cases, a moved gate shape, a moved cell and a missing file fail, "
      "a moved M2 wire passes")
