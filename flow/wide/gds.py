"""GDS of the routed block of release 1.5: the DEF's wiring with the kit's cell layouts as instances."""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TOP = "summer_llr"
MACROS = ("fakeram7_256x256", "fakeram_256x64")


def main(def_path, gds_path):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # Absolute LEF paths: the technology file counts its own from the folder it is
    # streamed in, and a LEF that is not found costs the vias with only a warning.
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"missing LEF {path}")
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"{def_path} holds no cell {TOP}")

    # cell layouts from the kit, in place of the LEF abstracts
    cell_gds = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    kit = db.Layout()
    for path in cell_gds:
        kit.read(path)
    kit_names = {cell.name for cell in kit.each_cell()}

    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = [name for name in used if name in kit_names]
    for name in replaced:
        layout.cell(name).clear()
    for path in cell_gds:
        layout.read(path)

    # The kit ships no layout for the SRAM macros, so they keep their LEF pins and
    # stand as black boxes. Any other cell without a layout is an error.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in MACROS:
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:20])}")

    # keep only the block and what it calls
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    layout.write(gds_path)
    macros = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).name in MACROS})
    print(f"GDS {gds_path}: {len(replaced)} kit cells, black-box macros {', '.join(macros)}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
