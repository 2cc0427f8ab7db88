#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.03
TOP_SIGNAL_LAYER = 7
NOTCH_SHARE = (0.45, 0.55)
CORE_CLK_SHARE = (0.15, 0.35)
PIN_EDGE_DISTANCE = 1.0
# the router treats the notch as a wide obstruction, which wants 0.072 um on M4 and M5
NOTCH_PIN_CLEARANCE = 0.072
SCAN_CHAINS = 16
BANK_MASTER = "fakeram_256x128"
TABLE_MASTER = "fakeram_256x64"
LEGAL_ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
CLOCK_ROOTS = [(re.compile(r"^u_occ_a[./]"), "core_clk"),
               (re.compile(r"^u_occ_b[./]"), "ch_clk"),
               (re.compile(r"^u_pclk_mux[./]"), "pclk")]


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown routing layer {layer}")
    return int(match.group(1))


# LEF views

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    macro = {"class": "", "width": None, "height": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and (macro is not None or site is not None):
                    width = float(words[1])
                    height = float(words[3])
                    if macro is not None:
                        macro["width"], macro["height"] = width, height
                    else:
                        sites[site] = (width, height)
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and masters.get(words[1]) is macro:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
    if not masters:
        raise CheckError("no MACRO found in the LEF files")
    return masters, sites


# DEF

def section(tokens, start, end_word):
    items = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current and index + 1 < len(tokens) and tokens[index + 1] == end_word:
            return items, index + 2
        if token == ";":
            if current:
                items.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError(f"section {end_word} has no END")


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    text = text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ")
    tokens = text.split()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "routed_layers": defaultdict(set), "tracks": defaultdict(list)}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS" and tokens[index + 1] == "DISTANCE":
            design["units"] = float(tokens[index + 3])
            index += 4
        elif word == "DIEAREA":
            end = tokens.index(";", index)
            design["die"] = [(float(x), float(y)) for x, y in points(tokens[index + 1:end])]
            index = end + 1
        elif word == "TRACKS":
            end = tokens.index(";", index)
            words = tokens[index:end]
            if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                raise CheckError(f"unparsed tracks statement: {' '.join(words)}")
            for layer in words[8:]:
                design["tracks"][(layer, words[1])].append((float(words[2]), int(words[4]), float(words[6])))
            index = end + 1
        elif word == "ROW":
            end = tokens.index(";", index)
            words = tokens[index:end]
            row = {"site": words[2], "x": float(words[3]), "y": float(words[4]), "count_x": 1, "count_y": 1,
                   "step_x": 0.0, "step_y": 0.0}
            if "DO" in words:
                at = words.index("DO")
                row["count_x"] = int(words[at + 1])
                row["count_y"] = int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                row["step_x"] = float(words[at + 1])
                row["step_y"] = float(words[at + 2])
            design["rows"].append(row)
            index = end + 1
        elif word == "COMPONENTS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3, "COMPONENTS")
            for words in items:
                if words[0] != "-":
                    raise CheckError(f"unparsed component statement: {' '.join(words[:6])}")
                component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        at = words.index(status)
                        component["status"] = status
                        component["x"] = float(words[at + 2])
                        component["y"] = float(words[at + 3])
                        component["orient"] = words[at + 5]
                design["components"][plain(words[1])] = component
        elif word == "PINS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3, "PINS")
            for words in items:
                if words[0] != "-":
                    raise CheckError(f"unparsed pin statement: {' '.join(words[:6])}")
                pin = {"use": "SIGNAL", "layers": set(), "x": None, "y": None, "direction": None, "shapes": [],
                       "orient": None}
                for at, token in enumerate(words):
                    if token == "USE":
                        pin["use"] = words[at + 1]
                    elif token == "DIRECTION":
                        pin["direction"] = words[at + 1]
                    elif token == "LAYER":
                        pin["layers"].add(words[at + 1])
                        corners = points(words[at + 2:at + 10])
                        if len(corners) != 2:
                            raise CheckError(f"unparsed pin shape: {' '.join(words[:12])}")
                        pin["shapes"].append((words[at + 1], [float(value) for corner in corners for value in corner]))
                    elif token in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                        pin["x"] = float(words[at + 2])
                        pin["y"] = float(words[at + 3])
                        pin["orient"] = words[at + 5]
                design["pins"][plain(words[1])] = pin
        elif word == "NETS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3, "NETS")
            for words in items:
                if words[0] != "-":
                    raise CheckError(f"unparsed net statement: {' '.join(words[:6])}")
                name = plain(words[1])
                connections = []
                at = 2
                while at < len(words) and words[at] == "(":
                    connections.append((plain(words[at + 1]), plain(words[at + 2])))
                    at += 4
                for position, token in enumerate(words):
                    if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and position + 1 < len(words):
                        design["routed_layers"][name].add(words[position + 1])
                design["nets"][name] = connections
        else:
            index += 1
    if design["units"] is None or design["die"] is None:
        raise CheckError("DEF has no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    for row in design["rows"]:
        for key in ("x", "y", "step_x", "step_y"):
            row[key] /= scale
    for item in list(design["components"].values()) + list(design["pins"].values()):
        if item["x"] is not None:
            item["x"] /= scale
            item["y"] /= scale
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, [value / scale for value in rect]) for layer, rect in pin["shapes"]]
    for key, patterns in design["tracks"].items():
        design["tracks"][key] = [(origin / scale, count, step / scale) for origin, count, step in patterns]
    if not design["components"] or not design["pins"] or not design["rows"]:
        raise CheckError("DEF has no COMPONENTS, PINS or ROW")
    return design


# layout settings (Tcl set lines)

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip('"')
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} not found in the layout settings")
    return settings[name]


# geometry

def polygon_area(vertices):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(vertices, vertices[1:] + vertices[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def rectangle(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, slack=1e-3):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack and first[1] < second[3] - slack
            and second[1] < first[3] - slack)


def inside(inner, outer, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and inner[2] <= outer[2] + slack
            and inner[3] <= outer[3] + slack)


def die_edges(vertices):
    return list(zip(vertices, vertices[1:] + vertices[:1]))


def core_polygon(die, row_boxes):
    # Each die edge moves inward by its own margin, taken from the nearest row
    # in its span, so an L core comes out whatever margin the flow used.
    box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    lines = []
    for (x1, y1), (x2, y2) in die_edges(die):
        if x1 == x2:
            low, high = sorted((y1, y2))
            facing = [row for row in row_boxes if row[1] < high and row[3] > low]
            inward_east = any(row[0] >= x1 for row in facing) and x1 < box[2]
            if x1 == box[0]:
                inward_east = True
            distances = [(row[0] - x1) if inward_east else (x1 - row[2]) for row in facing]
            distances = [value for value in distances if value >= -1e-6]
            margin = min(distances) if distances else 0.0
            lines.append(("x", x1 + margin if inward_east else x1 - margin))
        elif y1 == y2:
            low, high = sorted((x1, x2))
            facing = [row for row in row_boxes if row[0] < high and row[2] > low]
            inward_north = y1 == box[1] or not any(row[3] <= y1 + 1e-6 for row in facing)
            distances = [(row[1] - y1) if inward_north else (y1 - row[3]) for row in facing]
            distances = [value for value in distances if value >= -1e-6]
            margin = min(distances) if distances else 0.0
            lines.append(("y", y1 + margin if inward_north else y1 - margin))
        else:
            raise CheckError("die outline is not rectilinear")
    core = []
    for (kind_a, value_a), (kind_b, value_b) in zip(lines[-1:] + lines[:-1], lines):
        core.append((value_a, value_b) if kind_a == "x" else (value_b, value_a))
    return core


def inside_polygon(x, y, vertices, slack=1e-6):
    # on the outline counts as inside
    for (x1, y1), (x2, y2) in die_edges(vertices):
        if (min(x1, x2) - slack <= x <= max(x1, x2) + slack and min(y1, y2) - slack <= y <= max(y1, y2) + slack
                and (abs(x1 - x2) < slack or abs(y1 - y2) < slack)):
            return True
    crossings = 0
    for (x1, y1), (x2, y2) in die_edges(vertices):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def rect_inside_polygon(rect, vertices, slack=1e-6):
    x1, y1, x2, y2 = rect
    if not all(inside_polygon(x, y, vertices) for x, y in ((x1, y1), (x1, y2), (x2, y1), (x2, y2))):
        return False
    return not any(x1 + slack < x < x2 - slack and y1 + slack < y < y2 - slack for x, y in vertices)


def rect_edge_distance(rect, edge):
    (ex1, ey1), (ex2, ey2) = edge
    x1, y1, x2, y2 = rect
    dx = max(min(ex1, ex2) - x2, x1 - max(ex1, ex2), 0.0)
    dy = max(min(ey1, ey2) - y2, y1 - max(ey1, ey2), 0.0)
    return (dx * dx + dy * dy) ** 0.5


def on_track(position, patterns, slack=1e-6):
    for origin, count, step in patterns:
        index = round((position - origin) / step)
        if 0 <= index < count and abs(origin + index * step - position) < slack:
            return True
    return False


def check(arguments):
    problems = []
    notes = []
    masters, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)

    def fail(message):
        problems.append(message)

    # die outline
    die = design["die"]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    width = box[2] - box[0]
    height = box[3] - box[1]
    inner_corner = None
    if len(die) != 6:
        fail(f"die outline has {len(die)} vertices, the L needs 6")
    else:
        corners = {(box[0], box[1]), (box[2], box[1]), (box[0], box[3])}
        missing = [corner for corner in corners if corner not in die]
        concave = [point for point in die if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
        if missing or (box[2], box[3]) in die or len(concave) != 1:
            fail("die outline is not the bounding rectangle less its northeast corner")
        else:
            inner_corner = concave[0]
            notch_width = (box[2] - inner_corner[0]) / width
            notch_height = (box[3] - inner_corner[1]) / height
            if not (NOTCH_SHARE[0] <= notch_width <= NOTCH_SHARE[1]
                    and NOTCH_SHARE[0] <= notch_height <= NOTCH_SHARE[1]):
                fail(f"notch is {notch_width:.2f} x {notch_height:.2f} of the bounding box, not a quarter")
    notes.append(f"die {width:.2f} x {height:.2f} um")

    # rows and core
    row_boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"site {row['site']} not in the LEF files")
        site_width, site_height = sites[row["site"]]
        row_width = site_width + row["step_x"] * (row["count_x"] - 1) if row["count_x"] > 1 else site_width
        row_height = site_height + row["step_y"] * (row["count_y"] - 1) if row["count_y"] > 1 else site_height
        row_boxes.append((row["x"], row["y"], row["x"] + row_width, row["y"] + row_height))
    core = core_polygon(die, row_boxes) if len(die) == 6 or len(die) == 4 else die
    core_area = polygon_area(core)

    # cells and macros
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    physical = 0
    unplaced = 0
    macros = {}
    placed_cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["width"] is None:
            raise CheckError(f"master {component['master']} of {name} not in the LEF files")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
            macros[name] = component
        elif master["class"].startswith(PHYSICAL_CLASSES):
            physical += 1
        else:
            cell_area += area
            cells += 1
        if component["status"] is None:
            unplaced += 1
        elif not master["class"].startswith("BLOCK"):
            placed_cells.append((name, rectangle(component, master)))
    if unplaced:
        fail(f"{unplaced} instances are not placed")

    # utilization
    utilization = (cell_area + macro_area) / core_area
    target = float(setting(settings, "target_utilization"))
    if abs(target - UTILIZATION_TARGET) > 1e-9:
        fail(f"target_utilization is {target}, the specification's starting utilization is {UTILIZATION_TARGET}")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.1f}% is outside {100 * UTILIZATION_TARGET:.0f} +/- "
             f"{100 * UTILIZATION_TOLERANCE:.0f}%")
    notes.append(f"utilization {100 * utilization:.1f}% ({cells} cells {cell_area:.0f} um2, macros "
                 f"{macro_area:.0f} um2, core {core_area:.0f} um2)")

    # macros: count, orientation, quarter
    middle_x = box[0] + width / 2.0
    middle_y = box[1] + height / 2.0
    quarters = {"northwest": (box[0], middle_y, middle_x, box[3]),
                "southeast": (middle_x, box[1], box[2], middle_y),
                "southwest": (box[0], box[1], middle_x, middle_y)}
    banks = {}
    tables = []
    for name, component in macros.items():
        if component["status"] is None:
            continue
        if component["orient"] not in LEGAL_ORIENTATIONS:
            fail(f"macro {name} is in orientation {component['orient']}, allowed are R0, MX, MY and R180")
        if component["master"] == arguments.bank_master:
            match = re.search(r"gen_lane\[(\d+)\]", name)
            if not match:
                fail(f"bank {name} has no gen_lane index")
                continue
            banks[int(match.group(1))] = rectangle(component, masters[component["master"]])
        elif component["master"] == TABLE_MASTER:
            tables.append(rectangle(component, masters[component["master"]]))
        else:
            fail(f"macro {name} of {component['master']} is not a bank or the table")
    if sorted(banks) != list(range(arguments.banks)) or len(tables) != 1:
        fail(f"found banks {sorted(banks)} and {len(tables)} table macros, expected banks 0 to {arguments.banks - 1} "
             "and one table")
    for bank, bank_box in sorted(banks.items()):
        quarter = "northwest" if bank % 2 == 0 else "southeast"
        if not inside(bank_box, quarters[quarter]):
            fail(f"bank {bank} at ({bank_box[0]:.2f}, {bank_box[1]:.2f}) is not inside the {quarter} quarter")
    for table_box in tables:
        if not inside(table_box, quarters["southwest"]):
            fail(f"table macro at ({table_box[0]:.2f}, {table_box[1]:.2f}) is not inside the southwest quarter")

    # keep-outs
    halo = float(setting(settings, "macro_halo"))
    if halo <= 0:
        fail(f"macro_halo is {halo}, macros need a keep-out")
    keep_outs = [(name, (rect[0] - halo, rect[1] - halo, rect[2] + halo, rect[3] + halo))
                 for name, rect in ((name, rectangle(component, masters[component["master"]]))
                                    for name, component in macros.items() if component["status"])]
    intruders = 0
    for cell_name, cell_box in placed_cells:
        for macro_name, keep_out in keep_outs:
            if overlaps(cell_box, keep_out):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {cell_name} lies within {halo} um of macro {macro_name}")
    row_intruders = [(row_box, macro_name) for row_box in row_boxes for macro_name, keep_out in keep_outs
                     if overlaps(row_box, keep_out)]
    if row_intruders:
        row_box, macro_name = row_intruders[0]
        fail(f"{len(row_intruders)} rows run into macro keep-outs, first at y {row_box[1]:.3f} into {macro_name}")
    if intruders > 5:
        fail(f"{intruders} cells in all lie within the macro keep-outs")

    # pin sides
    edges = {}
    if inner_corner is not None:
        corner_x, corner_y = inner_corner
        edges = {"west": [((box[0], box[1]), (box[0], box[3]))],
                 "south": [((box[0], box[1]), (box[2], box[1]))],
                 "notch west": [((corner_x, corner_y), (corner_x, box[3]))],
                 "notch south": [((corner_x, corner_y), (box[2], corner_y))],
                 "north": [((box[0], box[3]), (corner_x, box[3]))],
                 "east": [((box[2], box[1]), (box[2], corner_y))]}

    def side_of(x, y):
        best = None
        for side, segments in edges.items():
            for (x1, y1), (x2, y2) in segments:
                nearest_x = min(max(x, min(x1, x2)), max(x1, x2))
                nearest_y = min(max(y, min(y1, y2)), max(y1, y2))
                distance = ((x - nearest_x) ** 2 + (y - nearest_y) ** 2) ** 0.5
                if best is None or distance < best[1]:
                    best = (side, distance)
        if best is None or best[1] > PIN_EDGE_DISTANCE:
            return None
        return best[0]

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lanes = sum(1 for name in signal_pins if name.startswith("llr_data[")) // 4
    if lanes not in (32, 64):
        fail(f"llr_data gives {lanes} lanes, LANES must be 32 or 64")
    widths = {"in_data": 128, "in_slot": 2, "in_rank": 4, "in_column": 11, "llr_data": 4 * lanes, "llr_slot": 2,
              "apb_paddr": 12, "apb_pwdata": 32, "apb_prdata": 32, "scan_in": SCAN_CHAINS,
              "scan_out": SCAN_CHAINS}
    singles = ["core_clk", "ch_clk", "pclk", "scan_clk", "core_rst_n", "ch_rst_n", "pclk_rst_n", "test_mode",
               "scan_en", "in_valid", "in_ready", "llr_valid", "llr_ready", "llr_last", "apb_psel", "apb_penable",
               "apb_pwrite", "apb_pready", "apb_pslverr", "apb_irq"]
    expected = set(singles)
    for bus, bits in widths.items():
        expected.update(f"{bus}[{bit}]" for bit in range(bits))
    for name in sorted(expected - set(signal_pins)):
        fail(f"port {name} is missing")
    for name in sorted(set(signal_pins) - expected):
        fail(f"port {name} is not in the interface")

    west_ports = ("ch_clk", "ch_rst_n")
    south_ports = ("test_mode", "core_clk", "pclk", "scan_clk", "core_rst_n", "pclk_rst_n")
    wrong_side = 0
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            fail(f"port {name} is not placed")
            continue
        side = side_of(pin["x"], pin["y"])
        base = name.split("[")[0]
        if name.startswith("in_") or name in west_ports:
            allowed = ("west",)
        elif name.startswith(("apb_", "scan_")) or name in south_ports:
            allowed = ("south",)
        elif base == "llr_data":
            lane = int(name[name.index("[") + 1:-1]) // 4
            allowed = ("notch west",) if lane < lanes // 2 else ("notch south",)
        elif name.startswith("llr_"):
            allowed = ("notch west", "notch south")
        else:
            fail(f"port {name} has no side rule")
            continue
        if side not in allowed:
            wrong_side += 1
            if wrong_side <= 10:
                fail(f"port {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is on {('the ' + side + ' edge') if side else 'no edge'}, "
                     f"expected {' or '.join(allowed)}")
        for layer in pin["layers"]:
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                fail(f"port {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")
    if wrong_side > 10:
        fail(f"{wrong_side} ports in all are on the wrong edge")

    # pin shapes wholly inside the L, clear of the notch, on their layer's tracks
    notch_edges = [edge for edge in die_edges(die)
                   if not (edge[0][0] == edge[1][0] in (box[0], box[2]) or edge[0][1] == edge[1][1] in (box[1], box[3]))]
    misplaced = 0
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            continue
        if pin["orient"] != "N" or not pin["shapes"]:
            fail(f"port {name} has orientation {pin['orient']} or no shape, which this check does not read")
            continue
        for layer, (left, bottom, right, top) in pin["shapes"]:
            rect = (pin["x"] + left, pin["y"] + bottom, pin["x"] + right, pin["y"] + top)
            horizontal = (rect[2] - rect[0]) >= (rect[3] - rect[1])
            axis, centre = ("Y", (rect[1] + rect[3]) / 2) if horizontal else ("X", (rect[0] + rect[2]) / 2)
            faults = []
            if not rect_inside_polygon(rect, die):
                faults.append("reaches outside the die")
            clearance = min((rect_edge_distance(rect, edge) for edge in notch_edges), default=None)
            if clearance is not None and clearance < NOTCH_PIN_CLEARANCE - 1e-6:
                faults.append(f"lies {clearance:.3f} um from the notch edge")
            patterns = design["tracks"].get((layer, axis))
            if not patterns:
                faults.append(f"has no {axis} tracks on {layer} to sit on")
            elif not on_track(centre, patterns):
                faults.append(f"is off the {layer} track grid at {axis} {centre:.4f}")
            if faults:
                misplaced += 1
                if misplaced <= 10:
                    fail(f"port {name} shape ({rect[0]:.3f}, {rect[1]:.3f}) - ({rect[2]:.3f}, {rect[3]:.3f}) "
                         f"{' and '.join(faults)}")
    if misplaced > 10:
        fail(f"{misplaced} ports in all lie outside the die, at the notch or off their tracks")
    clock_pin = signal_pins.get("core_clk")
    if clock_pin and clock_pin["x"] is not None:
        share = (clock_pin["x"] - box[0]) / width
        if not (CORE_CLK_SHARE[0] <= share <= CORE_CLK_SHARE[1]):
            fail(f"core_clk is {share:.2f} of the width from the west corner, expected about a quarter")
    notes.append(f"{len(signal_pins)} ports, LANES {lanes}")

    # routing layers
    for name in ("signal_layers", "clock_layers"):
        layers = setting(settings, name)
        match = re.fullmatch(r"(M\d+)-(M\d+)", layers)
        if not match:
            raise CheckError(f"setting {name} = {layers} is not a layer range")
        if layer_number(match.group(2)) > TOP_SIGNAL_LAYER:
            fail(f"{name} is {layers}, signals must stay on M{TOP_SIGNAL_LAYER} or below")
    high_nets = [net for net, layers in design["routed_layers"].items()
                 if any(re.fullmatch(r"M\d+", layer) and layer_number(layer) > TOP_SIGNAL_LAYER for layer in layers)]
    if high_nets:
        fail(f"{len(high_nets)} signal nets are routed above M{TOP_SIGNAL_LAYER}, first {high_nets[0]}")
    notes.append(f"signals {setting(settings, 'signal_layers')}")

    # connectivity
    instance_pins = defaultdict(dict)
    port_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_nets[pin] = net
            else:
                instance_pins[owner][pin] = net

    def master_of(instance):
        return masters[design["components"][instance]["master"]]

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if signal_pins.get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif owner in design["components"] and master_of(owner)["pins"].get(pin) == "OUTPUT":
                return (owner, pin)
        return None

    def clock_domain(instance):
        net = instance_pins[instance].get("CLK")
        for _ in range(64):
            if net is None:
                return "unconnected"
            source = driver(net)
            if source is None:
                return "undriven"
            owner, pin = source
            if owner == "port":
                return pin
            for pattern, domain in CLOCK_ROOTS:
                if pattern.match(owner):
                    return domain
            inputs = [name for name, direction in master_of(owner)["pins"].items() if direction == "INPUT"]
            if "CLK" in inputs:
                net = instance_pins[owner].get("CLK")
            elif len(inputs) == 1:
                net = instance_pins[owner].get(inputs[0])
            else:
                return f"logic at {owner}"
        return "too deep"

    def is_scan_flop(instance):
        pins = master_of(instance)["pins"]
        return "SI" in pins and "CLK" in pins

    def is_buffer(instance):
        pins = master_of(instance)["pins"]
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and "CLK" not in pins

    # The chain end reaches its port through an AND with test_mode, so that the port
    # stays at 0 in mission mode; such a gate passes the chain like a buffer.
    def is_test_gate(instance, pin):
        pins = master_of(instance)["pins"]
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        if not design["components"][instance]["master"].startswith("AND2") or pin not in inputs:
            return False
        others = [instance_pins[instance].get(name) for name in inputs if name != pin]
        if len(others) != 1 or others[0] is None:
            return False
        net = others[0]
        for _ in range(8):
            source = driver(net)
            if source is None:
                return False
            if source[0] == "port":
                return source[1] == "test_mode"
            if not is_buffer(source[0]):
                return False
            buffer_inputs = [name for name, direction in master_of(source[0])["pins"].items()
                             if direction == "INPUT"]
            net = instance_pins[source[0]].get(buffer_inputs[0])
        return False

    def next_in_chain(net, chain):
        frontier = [net]
        for _ in range(8):
            found = []
            following = []
            for current in frontier:
                for owner, pin in design["nets"].get(current, []):
                    if owner == "PIN" and pin == f"scan_out[{chain}]":
                        found.append(("end", None))
                    elif owner != "PIN" and owner in design["components"]:
                        if pin == "SI" and is_scan_flop(owner):
                            found.append(("flop", owner))
                        elif is_test_gate(owner, pin) or (is_buffer(owner)
                                                           and master_of(owner)["pins"].get(pin) == "INPUT"):
                            outputs = [name for name, direction in master_of(owner)["pins"].items()
                                       if direction == "OUTPUT"]
                            output_net = instance_pins[owner].get(outputs[0])
                            if output_net:
                                following.append(output_net)
            if found:
                return found
            frontier = following
            if not frontier:
                break
        return []

    chain_domains = {chain: "core_clk" for chain in range(12)}
    chain_domains.update({12: "ch_clk", 13: "ch_clk", 14: "pclk"})
    on_chain = set()
    lengths = []
    traced = {}
    for chain in range(SCAN_CHAINS):
        in_net = port_nets.get(f"scan_in[{chain}]")
        out_net = port_nets.get(f"scan_out[{chain}]")
        if in_net is None or out_net is None:
            fail(f"scan_in[{chain}] or scan_out[{chain}] has no net")
            continue
        if not any(owner != "PIN" for owner, _ in design["nets"][in_net]):
            fail(f"scan_in[{chain}] reaches no cell")
        source = driver(out_net)
        if source is None or source[0] == "port":
            fail(f"scan_out[{chain}] has no driving cell")
            continue
        if master_of(source[0])["class"].startswith(("CORE TIE",)):
            fail(f"scan_out[{chain}] is tied by {source[0]}, the chain is not stitched")
            continue
        if chain == 15:
            control_flops = [name for name in design["components"]
                             if name.startswith("u_occ_ctrl") and "CLK" in master_of(name)["pins"]]
            if len(control_flops) < 4:
                fail(f"chain 15 has {len(control_flops)} u_occ_ctrl flops, expected 4")
            for name in control_flops:
                domain = clock_domain(name)
                if domain != "scan_clk":
                    fail(f"chain 15 flop {name} is clocked from {domain}, expected scan_clk")
            lengths.append(len(control_flops))
            continue
        flops = []
        net = in_net
        while True:
            steps = next_in_chain(net, chain)
            if len(steps) != 1:
                fail(f"chain {chain} breaks after {len(flops)} flops"
                     + (f" ({len(steps)} ways on)" if steps else ""))
                break
            kind, flop = steps[0]
            if kind == "end":
                break
            if flop in on_chain:
                fail(f"chain {chain} reaches {flop} a second time")
                break
            on_chain.add(flop)
            flops.append(flop)
            outputs = [name for name, direction in master_of(flop)["pins"].items() if direction == "OUTPUT"]
            output_nets = [instance_pins[flop].get(name) for name in outputs if instance_pins[flop].get(name)]
            if not output_nets:
                fail(f"chain {chain} flop {flop} drives nothing")
                break
            net = output_nets[0]
        lengths.append(len(flops))
        traced[chain] = flops
        domains = defaultdict(int)
        for flop in flops:
            domains[clock_domain(flop)] += 1
        if set(domains) - {chain_domains[chain]}:
            listing = ", ".join(f"{count} on {domain}" for domain, count in sorted(domains.items()))
            fail(f"chain {chain} should be on {chain_domains[chain]} alone, has {listing}")
    unstitched = [name for name in design["components"] if is_scan_flop(name) and name not in on_chain]
    if unstitched:
        fail(f"{len(unstitched)} scan flops are on no chain, first {unstitched[0]}")
    if lengths:
        notes.append(f"chains of {min(lengths)} to {max(lengths)} flops")

    # The flow's own chain list must agree with the traced chains
    if arguments.chains:
        listed = defaultdict(list)
        with open(arguments.chains) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4:
                    raise CheckError(f"unparsed line in {arguments.chains}: {line.strip()}")
                chain, position, instance, domain = int(words[0]), int(words[1]), plain(words[2]), words[3]
                listed[chain].append((position, instance))
                if chain in chain_domains and domain != chain_domains[chain]:
                    fail(f"{arguments.chains} puts {instance} of chain {chain} on {domain}")
        for chain, flops in sorted(traced.items()):
            order = [instance for _, instance in sorted(listed.get(chain, []))]
            if order != flops:
                fail(f"chain {chain} in {arguments.chains} has {len(order)} flops and differs from the "
                     f"{len(flops)} traced in the DEF")
        notes.append(f"chain list agrees for {len(traced)} chains")
    return problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", help="chain list written by the flow: chain, position, instance, domain")
    parser.add_argument("--bank-master", default=BANK_MASTER, help="master of the accumulator banks")
    parser.add_argument("--banks", type=int, default=8, help="number of accumulator banks")
    arguments = parser.parse_args()
    try:
        problems, notes = check(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL floorplan-check: cannot run on {arguments.def_file}: {error}")
        return 1
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL floorplan-check: {len(problems)} problems in {arguments.def_file}; {'; '.join(notes)}")
        return 1
    print(f"PASS floorplan-check: {arguments.def_file}; {'; '.join(notes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
