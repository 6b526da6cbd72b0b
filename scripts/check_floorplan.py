#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan rules of a placed level
# ------------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"

TARGETS = {
    "acq_slice": {
        "utilization": 0.52,
        "macro_orient": {"u_code": "N", "u_coh_data": "N", "u_coh_pilot": "FS", "u_noncoh": "FS"},
        "pins": {"*": "west"},
        "chains": {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core"},
    },
    "acq_top": {
        "utilization": 0.50,
        "macro_orient": {"u_assist": "W", "u_slice0": "FN", "u_slice1": "S",
                         "u_slice2": "N", "u_slice3": "FS"},
        "pins": {
            "clk_core": "southwest", "clk_smp": "southwest", "clk_apb": "southwest",
            "rst_core_n": "southwest", "rst_smp_n": "southwest", "rst_apb_n": "north_west",
            "smp_i": "southwest", "smp_q": "southwest",
            "apb_": "north_west", "res_": "north_west",
            "test_mode": "north_east", "scan_": "north_east", "mbist_": "north_east",
        },
        "chains": {16: "clk_core", 17: "clk_core", 18: "clk_smp", 19: "clk_apb"},
        "slices": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"],
        "channel_max_um": 40.0,
        "aspect": (1.2, 1.5),
    },
}

# Scan flops and placement buffers add to the start figure. Ten points more
# means that the core was sized from another netlist.
UTIL_GROWTH = 0.10
HALO_PIN_EDGE_UM = 10.0
HALO_OTHER_UM = 5.0
SIGNAL_LAYER_MAX = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The corner region is this share of the die's width and height.
CORNER_SHARE = 0.10
# Cells that occupy rows but carry no logic.
FILLER = re.compile(r"sg13g2_(fill|decap)_")
# Synchronizer first stages, which must not end a chain.
SYNC_FIRST = re.compile(r"(sync_stage1_q|reset_stage1_q)")

# Where a macro's pin edge goes under each DEF orientation.
EDGE_MAP = {
    "N":  {"S": "S", "N": "N", "E": "E", "W": "W"},
    "S":  {"S": "N", "N": "S", "E": "W", "W": "E"},
    "W":  {"S": "E", "E": "N", "N": "W", "W": "S"},
    "E":  {"S": "W", "W": "N", "N": "E", "E": "S"},
    "FN": {"S": "S", "N": "N", "E": "W", "W": "E"},
    "FS": {"S": "N", "N": "S", "E": "E", "W": "W"},
    "FE": {"S": "E", "E": "S", "N": "W", "W": "N"},
    "FW": {"S": "W", "W": "S", "N": "E", "E": "N"},
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            self.failures += 1


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = []


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        in_port = False
        in_properties = False
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ;").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
                    in_properties = False
                if in_properties:
                    continue
                if key == "SITE" and master is None:
                    site = words[1]
                elif key == "SIZE" and master is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.cls = words[1]
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    master.pins[pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    master.pins[pin]["use"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "RECT" and pin and in_port:
                    if master.pins[pin]["use"] not in ("POWER", "GROUND"):
                        master.pin_rects.append(tuple(float(value) for value in words[1:5]))
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                        in_port = False
                    elif words[1] == master.name:
                        master = None
                elif key == "END":
                    in_port = False
    return masters, sites


def pin_edge(master):
    """The edge of the master, as drawn, that holds most of its signal pins."""
    counts = {"S": 0, "N": 0, "W": 0, "E": 0}
    for x1, y1, x2, y2 in master.pin_rects:
        gaps = {"S": min(y1, y2), "N": master.height - max(y1, y2),
                "W": min(x1, x2), "E": master.width - max(x1, x2)}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] < 1.0:
            counts[edge] += 1
    edge = max(counts, key=counts.get)
    return edge if counts[edge] else None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.wire_layers = set()


def def_statements(path):
    """Yields the DEF's statements, split at ';', as word lists with their section."""
    sections = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            # END lines carry no semicolon.
            if line.split()[:1] == ["END"]:
                statement = line.split()
                words = []
                if len(statement) > 1 and statement[1] == section:
                    section = None
                continue
            for word in line.split():
                if word == ";":
                    statement, words = words, []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    statement, words = words, []
                else:
                    words.append(word)
                    continue
                if not statement:
                    continue
                if statement[0] in sections:
                    section = statement[0]
                else:
                    yield section, statement


def read_def(path):
    design = Design()
    for section, words in def_statements(path):
        key = words[0]
        if section is None:
            if key == "UNITS":
                design.units = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                design.rows.append(words)
        elif section == "COMPONENTS" and key == "-":
            parse_component(design, words)
        elif section == "PINS" and key == "-":
            parse_pin(design, words)
        elif section in ("NETS", "SPECIALNETS") and key == "-":
            parse_net(design, words, section == "SPECIALNETS")
        elif section == "BLOCKAGES" and key == "-" and words[1] == "PLACEMENT":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.blockages.append(tuple(numbers[-4:]))
    if design.die is None:
        raise ValueError("no DIEAREA")
    scale = 1.0 / design.units
    design.die = tuple(value * scale for value in design.die)
    design.blockages = [tuple(value * scale for value in box) for box in design.blockages]
    return design


def parse_component(design, words):
    component = {"name": unescape(words[1]), "master": words[2], "status": None,
                 "x": None, "y": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        if words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["status"] = words[index]
            component["x"] = float(words[index + 2]) / design.units
            component["y"] = float(words[index + 3]) / design.units
            component["orient"] = words[index + 5]
            index += 6
        elif words[index] == "HALO":
            values = [float(word) / design.units for word in words[index + 1:index + 5]]
            component["halo"] = dict(zip("WSEN", values))
            index += 5
        else:
            index += 1
    design.components[component["name"]] = component


def parse_pin(design, words):
    """Each port of a pin becomes one shape: its layers, rectangles and place."""
    name = unescape(words[1])
    use = "SIGNAL"
    shapes = []
    shape = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            use = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and shape is None):
            shape = {"name": name, "use": use, "layers": [], "rects": [], "x": None, "y": None}
            shapes.append(shape)
        if word == "LAYER":
            numbers = [float(value) / design.units for value in
                       (words[index + 3], words[index + 4], words[index + 7], words[index + 8])]
            shape["layers"].append(words[index + 1])
            shape["rects"].append(numbers)
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(" and shape is not None:
            shape["x"] = float(words[index + 2]) / design.units
            shape["y"] = float(words[index + 3]) / design.units
        index += 1
    for shape in shapes:
        shape["use"] = use
    design.pins.setdefault(name, []).extend(shapes)


def parse_net(design, words, special):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            design.wire_layers.add((words[index + 1], special))
        index += 1
    if not special:
        design.nets[name] = connections


def unescape(name):
    return name.replace("\\", "")


def placed_box(component, master):
    width, height = master.width, master.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_length(intervals):
    total = 0.0
    end = -math.inf
    for low, high in sorted(intervals):
        if high <= end:
            continue
        total += high - max(low, end)
        end = high
    return total


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_taps(path):
    """The [power] sources of a sign-off configuration: {net: [(layer, x, y)]}."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

def macro_instances(design, masters, level):
    """{short name: component} for every block instance that the targets name."""
    found = {}
    for name in TARGETS[level]["macro_orient"]:
        hits = [component for component in design.components.values()
                if (component["name"] == name or component["name"].startswith(name + "."))
                and masters.get(component["master"], Master("")).cls == "BLOCK"]
        if len(hits) == 1:
            found[name] = hits[0]
        else:
            found[name] = None
    return found


def halo_box(box, edge):
    grow = {side: HALO_OTHER_UM for side in "SNWE"}
    grow[edge] = HALO_PIN_EDGE_UM
    return (box[0] - grow["W"], box[1] - grow["S"], box[2] + grow["E"], box[3] + grow["N"])


def check_settings(report, level, settings):
    target = TARGETS[level]["utilization"]
    value = settings.get("core_utilization")
    report.rule("setting", value is not None and abs(float(value) - target) < 1e-6,
                f"core_utilization {value} (target {target})")
    for name, want in (("macro_halo_pin_edge", HALO_PIN_EDGE_UM), ("macro_halo_other", HALO_OTHER_UM)):
        value = settings.get(name)
        report.rule("setting", value is not None and abs(float(value) - want) < 1e-6,
                    f"{name} {value} (target {want})")
    for name in ("signal_layer_max", "clock_layer_max"):
        value = settings.get(name)
        report.rule("setting", value == SIGNAL_LAYER_MAX, f"{name} {value} (target {SIGNAL_LAYER_MAX})")
    value = settings.get("scan_chains")
    want = TARGETS[level]["chains"]
    got = None
    if isinstance(value, list) and len(value) % 2 == 0:
        got = {int(chain): clock for chain, clock in zip(value[0::2], value[1::2]) if chain.isdigit()}
    text = " ".join(f"{chain} {clock}" for chain, clock in sorted(want.items()))
    report.rule("setting", got == want, f"scan_chains {value} (target {{{text}}})")


def check_utilization(report, level, design, masters, sites):
    cell_area = 0.0
    missing = set()
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master.cls.startswith("CORE") and not FILLER.search(master.name):
            cell_area += master.width * master.height
    if missing:
        report.rule("utilization", False, f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
        return

    keepouts = []
    for component in design.components.values():
        master = masters[component["master"]]
        if master.cls == "BLOCK" and component["x"] is not None:
            box = placed_box(component, master)
            edge = EDGE_MAP[component["orient"]].get(pin_edge(master) or "S")
            keepouts.append(halo_box(box, edge))

    free = 0.0
    for row in design.rows:
        x = float(row[3]) / design.units
        y = float(row[4]) / design.units
        count_x, count_y = int(row[7]), int(row[9])
        step_x = float(row[11]) / design.units
        site = sites.get(row[2])
        if site is None:
            report.rule("utilization", False, f"site {row[2]} of row {row[1]} has no size")
            return
        width = step_x * (count_x - 1) + site[0] if count_x > 1 else site[0]
        height = site[1] * count_y
        row_box = (x, y, x + width, y + height)
        blocked = [(max(box[0], row_box[0]), min(box[2], row_box[2]))
                   for box in keepouts if box[1] < row_box[3] and box[3] > row_box[1]]
        blocked = [span for span in blocked if span[1] > span[0]]
        free += (width - union_length(blocked)) * height
    if free <= 0:
        report.rule("utilization", False, "no free row area")
        return
    utilization = cell_area / free
    target = TARGETS[level]["utilization"]
    low, high = target - 0.01, target + UTIL_GROWTH
    report.rule("utilization", low <= utilization <= high,
                f"{utilization:.3f} of {free:.0f} um2 free (start {target:.2f}, allowed {low:.2f} to {high:.2f})")


def check_macros(report, level, design, masters, macros, legal):
    for name, want in TARGETS[level]["macro_orient"].items():
        component = macros[name]
        if component is None or component["orient"] is None:
            report.rule("orientation", False, f"{name}: no single placed block instance")
            continue
        got = component["orient"]
        report.rule("orientation", got == want,
                    f"{component['name']} {ORIENT_NAMES.get(got, got)} (target {ORIENT_NAMES[want]})")

    cells = [component for component in design.components.values()
             if component["x"] is not None and masters.get(component["master"])
             and masters[component["master"]].cls.startswith("CORE")]
    for name, component in macros.items():
        if component is None or component["x"] is None:
            continue
        master = masters[component["master"]]
        edge = pin_edge(master)
        if edge is None:
            report.rule("keep-out", False, f"{component['name']}: no signal pin on an edge of {master.name}")
            continue
        edge = EDGE_MAP[component["orient"]][edge]
        box = placed_box(component, master)
        ring = clip(halo_box(box, edge), design.die)
        cover = list(design.blockages)
        if component["halo"] is not None:
            halo = component["halo"]
            cover.append((box[0] - halo["W"], box[1] - halo["S"], box[2] + halo["E"], box[3] + halo["N"]))
        cover.append(box)
        open_area = sum(area(piece) for piece in subtract([ring], cover))
        text = f"{component['name']}: pins {edge}, {open_area:.1f} um2 of its {HALO_PIN_EDGE_UM:g}/{HALO_OTHER_UM:g} um halo not blocked"
        ok = open_area < 1.0
        if legal:
            intruders = [cell["name"] for cell in cells
                         if overlap(ring, placed_box(cell, masters[cell["master"]])) > 1e-6
                         and overlap(box, placed_box(cell, masters[cell["master"]])) == 0.0]
            ok = ok and not intruders
            text += f", {len(intruders)} cells in it" + (f" (such as {intruders[0]})" if intruders else "")
        report.rule("keep-out", ok, text)


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def subtract(pieces, cutters):
    """The parts of the rectangles in pieces that no cutter covers."""
    for cut in cutters:
        left = []
        for piece in pieces:
            if overlap(piece, cut) == 0.0:
                left.append(piece)
                continue
            x1, y1, x2, y2 = piece
            cx1, cy1, cx2, cy2 = max(x1, cut[0]), max(y1, cut[1]), min(x2, cut[2]), min(y2, cut[3])
            for part in ((x1, y1, x2, cy1), (x1, cy2, x2, y2), (x1, cy1, cx1, cy2), (cx2, cy1, x2, cy2)):
                if area(part) > 0.0:
                    left.append(part)
        pieces = left
    return pieces


def pin_region(design, pin):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    x, y = pin["x"] - x1, pin["y"] - y1
    edges = []
    if abs(x) < 1.0:
        edges.append("west")
    if abs(x - width) < 1.0:
        edges.append("east")
    if abs(y) < 1.0:
        edges.append("south")
    if abs(y - height) < 1.0:
        edges.append("north")
    regions = set(edges)
    if ("west" in edges or "south" in edges) and x <= CORNER_SHARE * width and y <= CORNER_SHARE * height:
        regions.add("southwest")
    if "north" in edges:
        regions.add("north_west" if x < width / 2 else "north_east")
    return regions


def check_pins(report, level, design):
    rules = TARGETS[level]["pins"]
    wrong = []
    unplaced = []
    counted = 0
    unmatched = set(rules) - {"*"}
    for name, shapes in sorted(design.pins.items()):
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        base = re.sub(r"\[\d+\]$", "", name)
        key = "*"
        for prefix in rules:
            if prefix != "*" and (base == prefix or (prefix.endswith("_") and base.startswith(prefix))):
                key = prefix
        if key not in rules:
            wrong.append(f"{name} (no side assigned)")
            continue
        unmatched.discard(key)
        for shape in shapes:
            if shape["x"] is None:
                unplaced.append(name)
            elif rules[key] not in pin_region(design, shape):
                wrong.append(f"{name} at ({shape['x']:.1f}, {shape['y']:.1f})")
    ok = counted > 0 and not wrong and not unplaced and not unmatched
    text = f"{counted} signal pins, {len(wrong)} off their side, {len(unplaced)} unplaced"
    if wrong:
        text += f" (such as {wrong[0]})"
    if unmatched:
        text += f"; no pin for {', '.join(sorted(unmatched))}"
    report.rule("pins", ok, text)


def check_layers(report, design):
    limit = LAYER_ORDER.index(SIGNAL_LAYER_MAX)
    high_pins = sorted({name for name, shapes in design.pins.items() for shape in shapes
                        if shape["use"] not in ("POWER", "GROUND")
                        for layer in shape["layers"]
                        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    high_wires = sorted({layer for layer, special in design.wire_layers
                         if not special and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    ok = not high_pins and not high_wires
    text = f"signal pins and wires up to {SIGNAL_LAYER_MAX}"
    if high_pins:
        text += f"; pins above it: {', '.join(high_pins[:3])}"
    if high_wires:
        text += f"; wires on {', '.join(high_wires)}"
    report.rule("layers", ok, text)


def check_top(report, level, design, masters, macros, taps_path):
    x1, y1, x2, y2 = design.die
    ratio = (x2 - x1) / (y2 - y1)
    low, high = TARGETS[level]["aspect"]
    report.rule("aspect", low <= ratio <= high, f"{x2 - x1:.1f} x {y2 - y1:.1f} um, {ratio:.2f} (target {low} to {high})")

    boxes = {}
    for name in TARGETS[level]["slices"]:
        component = macros.get(name)
        if component is None or component["x"] is None:
            report.rule("channels", False, f"{name} is not placed")
            return
        boxes[name] = placed_box(component, masters[component["master"]])
    centre = (x1 + x2) / 2
    for west in (True, False):
        column = sorted((box[1], name, box) for name, box in boxes.items()
                        if ((box[0] + box[2]) / 2 < centre) == west)
        for (_, lower, box_a), (_, upper, box_b) in zip(column, column[1:]):
            gap = box_b[1] - box_a[3]
            limit = TARGETS[level]["channel_max_um"]
            report.rule("channels", 0 <= gap <= limit, f"{lower} to {upper}: {gap:.1f} um (at most {limit:g})")
    for name, box in boxes.items():
        expect_west = name in ("u_slice0", "u_slice1")
        is_west = (box[0] + box[2]) / 2 < centre
        report.rule("channels", is_west == expect_west,
                    f"{name} in the {'west' if is_west else 'east'} column (target {'west' if expect_west else 'east'})")

    taps = read_taps(taps_path)
    for net in ("VDD", "VSS"):
        points = taps.get(net, [])
        shapes = [shape for shape in design.pins.get(net, []) if shape["x"] is not None]
        misses = [point for point in points
                  if not any(shape_near(shape, point) for shape in shapes)]
        ok = len(points) == 6 and not misses
        text = f"{net}: {len(points)} taps in {os.path.basename(taps_path)}, {len(misses)} without a {net} pin"
        if misses:
            text += f" (such as {misses[0][1]:.1f}, {misses[0][2]:.1f})"
        report.rule("taps", ok, text)


def shape_near(shape, point):
    """True when the tap point lies on one of the pin's rectangles on its layer."""
    layer, x, y = point
    for shape_layer, (x1, y1, x2, y2) in zip(shape["layers"], shape["rects"]):
        if shape_layer == layer and shape["x"] + x1 - 0.01 <= x <= shape["x"] + x2 + 0.01 \
                and shape["y"] + y1 - 0.01 <= y <= shape["y"] + y2 + 0.01:
            return True
    return False


def check_chains(report, level, design, masters, chain_path):
    want = TARGETS[level]["chains"]
    chains = {}
    current = None
    with open(chain_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is not None:
                chains[current].append(unescape(words[0]))
    report.rule("chains", sorted(chains) == sorted(want),
                f"chains {sorted(chains)} (target {sorted(want)})")

    drivers = net_drivers(design, masters)
    pin_nets = {(instance, pin): net for net, connections in design.nets.items()
                for instance, pin in connections}
    for number, flops in sorted(chains.items()):
        if not flops:
            report.rule("chains", False, f"chain {number} is empty")
            continue
        domains = {}
        for flop in flops:
            domain = clock_source(flop, design, masters, drivers, pin_nets)
            domains.setdefault(domain, []).append(flop)
        expected = want.get(number)
        ok = list(domains) == [expected]
        text = f"chain {number}: {len(flops)} flops on {', '.join(f'{d} ({len(f)})' for d, f in domains.items())}"
        if not ok:
            text += f" (target {expected} alone)"
        report.rule("chains", ok, text)
        last = flops[-1]
        report.rule("chains", not SYNC_FIRST.search(last), f"chain {number} ends on {last}")


def net_drivers(design, masters):
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                continue
            component = design.components.get(instance)
            master = masters.get(component["master"]) if component else None
            if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
    return drivers


def clock_source(flop, design, masters, drivers, pin_nets):
    """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
    instance, pin = flop, "CLK"
    for _ in range(64):
        net = pin_nets.get((instance, pin))
        if net is None:
            return "unconnected"
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "PIN":
            return driver[1]
        instance = driver[0]
        master = masters[design.components[instance]["master"]]
        inputs = [name for name, info in master.pins.items()
                  if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        pin = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if pin is None:
            return f"logic at {instance}"
    return "too deep"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan rules of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--setup")
    parser.add_argument("--chains")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--taps", default="signoff/acq_top.limits.toml")
    parser.add_argument("--legal", action="store_true", help="the placement is legal: no cell may lie in a halo")
    args = parser.parse_args()

    level = args.level
    def_path = args.def_path or f"build/{level}/placed.def"
    setup_path = args.setup or f"flow/{level}/setup.tcl"
    chain_path = args.chains or f"build/{level}/scan_chains.txt"
    lefs = [f"{PDK}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{PDK}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [os.path.join(f"{PDK}/sg13g2_sram/lef", name)
             for name in sorted(os.listdir(f"{PDK}/sg13g2_sram/lef")) if name.endswith(".lef")]
    if level == "acq_top":
        lefs.append("build/acq_slice/acq_slice.lef")
    lefs += args.lef

    report = Report()
    try:
        masters, sites = read_lef(lefs)
        design = read_def(def_path)
        settings = read_setup(setup_path)
    except (OSError, ValueError, IndexError) as error:
        report.rule("inputs", False, str(error))
        return 1
    print(f"check_floorplan: {level}, {def_path}, {len(design.components)} components")

    macros = macro_instances(design, masters, level)
    check_settings(report, level, settings)
    check_utilization(report, level, design, masters, sites)
    check_macros(report, level, design, masters, macros, args.legal)
    check_pins(report, level, design)
    check_layers(report, design)
    if level == "acq_top":
        try:
            check_top(report, level, design, masters, macros, args.taps)
        except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
            report.rule("taps", False, str(error))
    try:
        check_chains(report, level, design, masters, chain_path)
    except (OSError, ValueError) as error:
        report.rule("chains", False, str(error))

    print(f"check_floorplan: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  crash          {type(error).__name__}: {error}")
        print("check_floorplan: FAIL")
        sys.exit(1)
