#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_em.py : supply wire and via electromigration at workload power
# ------------------------------------------------------------------------------

import argparse
import csv
import glob
import math
import os
import re
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"

# The specification allows 70% of the DC limit at 1.25 times the workload's
# power. Current scales with power, so the bar at the workload itself is 56%.
LIMIT_SHARE = 0.70 / 1.25

# A node may sit this far from the centre line of its wire or via.
SNAP_UM = 0.01


# ------------------------------------------------------------------------------
# Technology and macros
# ------------------------------------------------------------------------------

def read_tech(path):
    """{layer: (type, DC limit)}: mA per um of width, or mA per cut."""
    layers = {}
    name = None
    kind = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name, kind = words[1], None
            elif name and words[0] == "TYPE":
                kind = words[1]
            elif name and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layers[name] = (kind, float(words[2]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return layers


def read_supply_pins(paths):
    """{master: [width, height, [(layer, x1, y1, x2, y2)], class]} with every supply pin."""
    masters = {}
    for path in paths:
        master = None
        use = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, [], ""]
                    use = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and use is None and not masters[master][3]:
                    masters[master][3] = words[1]
                elif words[0] == "SIZE":
                    masters[master][0] = float(words[1])
                    masters[master][1] = float(words[3])
                elif words[0] == "PIN":
                    use = None
                elif words[0] == "USE":
                    use = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and use in ("POWER", "GROUND"):
                    masters[master][2].append((layer, *(float(value) for value in words[1:5])))
                elif words[0] == "END" and words[1:2] == [master]:
                    master = None
    return masters


def transform(rect, origin, orient, size):
    """A master's rectangle in die coordinates under a DEF orientation."""
    width, height = size
    x1, y1, x2, y2 = rect
    maps = {
        "N":  lambda x, y: (x, y),
        "S":  lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W":  lambda x, y: (height - y, x),
        "E":  lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    ax, ay = maps[orient](x1, y1)
    bx, by = maps[orient](x2, y2)
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.via_defs = {}
        self.wires = []
        self.vias = []
        self.components = []
        self.pin_layers = {}
        self.pin_boxes = {}


def read_def(path, nets):
    layout = Layout()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            statement.extend(words)
            if statement[-1].endswith(";"):
                if statement[-1] != ";":
                    statement[-1] = statement[-1][:-1]
                else:
                    statement.pop()
                if statement and statement[0] == "-":
                    if section == "VIAS":
                        read_via_def(layout, statement)
                    elif section == "COMPONENTS":
                        read_component(layout, statement)
                    elif section == "PINS":
                        read_pin(layout, statement, nets)
                    elif section == "SPECIALNETS" and statement[1] in nets:
                        read_special_net(layout, statement)
                statement = []
    return layout


def read_via_def(layout, words):
    scale = 1.0 / layout.units
    text = " ".join(words)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    # A via rule's array without ROWCOL is a single cut.
    if layers and cut:
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        gap_x, gap_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
        width = cols * int(cut.group(1)) + (cols - 1) * gap_x
        height = rows * int(cut.group(2)) + (rows - 1) * gap_y
        grow = max(int(value) for value in enclosure.groups()) if enclosure else 0
        layout.via_defs[words[1]] = {
            "bottom": layers.group(1), "cut": layers.group(2), "top": layers.group(3), "cuts": rows * cols,
            "half_x": (width / 2 + grow) * scale, "half_y": (height / 2 + grow) * scale}
        return
    # A via drawn as rectangles: count the cut layer's rectangles.
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if rects:
        names = sorted({rect[0] for rect in rects})
        xs = [int(value) for rect in rects for value in (rect[1], rect[3])]
        ys = [int(value) for rect in rects for value in (rect[2], rect[4])]
        layout.via_defs[words[1]] = {
            "bottom": None, "cut": None, "top": None, "layers": names, "rects": rects,
            "cuts": None, "half_x": max(abs(value) for value in xs) * scale,
            "half_y": max(abs(value) for value in ys) * scale}


def read_component(layout, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            layout.components.append((words[1], words[2],
                                      float(words[index + 2]) / layout.units,
                                      float(words[index + 3]) / layout.units, words[index + 5]))
            return


def read_pin(layout, words, nets):
    """The layers and placed shapes (um) of the block pins of each supply net."""
    if "NET" not in words:
        return
    net = words[words.index("NET") + 1]
    if net not in nets:
        return
    scale = 1.0 / layout.units
    layers = layout.pin_layers.setdefault(net, set())
    ports = [[]]
    origins = []
    for index, word in enumerate(words[:-1]):
        if word == "PORT" and ports[-1]:
            ports.append([])
        elif word == "LAYER":
            layers.add(words[index + 1])
            corners = [float(value) * scale for value in words[index + 3:index + 10] if value not in "()"]
            ports[-1].append((words[index + 1], *corners[:4]))
        elif word in ("FIXED", "PLACED", "COVER"):
            origins.append((float(words[index + 2]) * scale, float(words[index + 3]) * scale, words[index + 5]))
    # Shapes of a pin placed other than N are left unplaced: only the taps' places are read.
    boxes = layout.pin_boxes.setdefault(net, [])
    for shapes, (x, y, orient) in zip(ports, origins):
        for layer, x1, y1, x2, y2 in shapes:
            boxes.append((layer, x + x1, y + y1, x + x2, y + y2) if orient == "N" else (layer, None))


def read_special_net(layout, words):
    """Routed special wires (layer, width, path) and via instances of one net."""
    scale = 1.0 / layout.units
    net = words[1]
    chunks = []
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) \
                and re.fullmatch(r"\d+", words[index + 2]):
            chunks.append(index)
    for begin, end in zip(chunks, chunks[1:] + [len(words)]):
        chunk = words[begin:end]
        layer = chunk[1]
        width = float(chunk[2]) * scale
        points = []
        via = None
        index = 3
        while index < len(chunk):
            word = chunk[index]
            if word == "+":
                if index + 1 < len(chunk) and chunk[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "(":
                close = chunk.index(")", index)
                x, y = chunk[index + 1], chunk[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) * scale,
                               last[1] if y == "*" else float(y) * scale))
                index = close + 1
                continue
            via = word
            index += 1
        if via and points:
            layout.vias.append((net, via, points[-1]))
        elif len(points) > 1:
            for start, stop in zip(points, points[1:]):
                layout.wires.append((net, layer, width, start, stop))


# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------

TILE_UM = 20.0
# The solver joins a via to the nearest grid nodes, which can lie a few um off.
VIA_REACH_UM = 5.0


class Index:
    """Rectangles by layer, bucketed in tiles, for point lookups."""

    def __init__(self):
        self.tiles = {}

    # A rectangle joins every tile within reach of it, so that a point just
    # across a tile edge still finds it.
    def add(self, key, rect, item):
        for tx in range(int((rect[0] - VIA_REACH_UM) // TILE_UM), int((rect[2] + VIA_REACH_UM) // TILE_UM) + 1):
            for ty in range(int((rect[1] - VIA_REACH_UM) // TILE_UM), int((rect[3] + VIA_REACH_UM) // TILE_UM) + 1):
                self.tiles.setdefault((key, tx, ty), []).append((rect, item))

    def near(self, key, point):
        return self.tiles.get((key, int(point[0] // TILE_UM), int(point[1] // TILE_UM)), [])


def inside(rect, point, margin=SNAP_UM):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


def distance(rect, point):
    dx = max(rect[0] - point[0], 0.0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0.0, point[1] - rect[3])
    return math.hypot(dx, dy)


def index_layout(layout, macros, tech):
    wires = Index()
    for net, layer, width, start, end in layout.wires:
        half = width / 2
        rect = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        wires.add((net, layer), rect, "wire")
    cells = Index()
    for name, master, x, y, orient in layout.components:
        if master not in macros:
            continue
        width, height, rects, kind = macros[master]
        if kind == "CORE":
            cells.add("cell", transform((0.0, 0.0, width, height), (x, y), orient, (width, height)), name)
            continue
        for layer, *rect in rects:
            box = transform(rect, (x, y), orient, (width, height))
            wires.add(("macro", layer), box, name)
    vias = Index()
    for net, name, (x, y) in layout.vias:
        definition = layout.via_defs.get(name)
        if definition is None or definition["cuts"] is None:
            continue
        rect = (x - definition["half_x"], y - definition["half_y"], x + definition["half_x"], y + definition["half_y"])
        reach = (rect[0] - VIA_REACH_UM, rect[1] - VIA_REACH_UM, rect[2] + VIA_REACH_UM, rect[3] + VIA_REACH_UM)
        vias.add((net, definition["bottom"], definition["top"]), reach, (rect, definition["cuts"], (x, y)))
    return {"wires": wires, "cells": cells, "vias": vias}


def wire_width(index, net, layer, a, b):
    """The width across the segment of the wire or macro pin that holds both nodes."""
    along_x = abs(a[0] - b[0]) >= abs(a[1] - b[1])
    for key in ((net, layer), ("macro", layer)):
        for rect, _ in index["wires"].near(key, a):
            if inside(rect, a) and inside(rect, b):
                return (rect[3] - rect[1]) if along_x else (rect[2] - rect[0])
    return None


def in_cell(index, a, b):
    """Both nodes on cells' own supply shapes, such as the fingers of decap
    cells in rows that share a rail."""
    def on_cell(point):
        return any(inside(rect, point, 1.0) for rect, _ in index["cells"].near("cell", point))
    return on_cell(a) and on_cell(b)


def nearest_via(index, net, bottom, top, a, b):
    best = None
    for point in (a, b):
        for (rect, cuts, centre), _ in [(item, None) for _, item in index["vias"].near((net, bottom, top), point)]:
            gap = min(distance(rect, a), distance(rect, b))
            if gap <= VIA_REACH_UM and (best is None or gap < best[0]):
                best = (gap, cuts, centre)
    return best


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def cut_layer(tech, bottom, top):
    names = list(tech)
    if bottom in names and top in names:
        between = names[names.index(bottom) + 1:names.index(top)]
        cuts = [name for name in between if tech[name][0] == "CUT"]
        if len(cuts) == 1:
            return cuts[0]
    return None


def check_net(path, net, index, tech):
    worst = {}
    peak = {}
    seen = set()
    unmatched = []
    over = []
    vias = {}
    count = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 7 or "Current" not in header[6]:
            raise ValueError(f"{path}: not a segment current table (header {header})")
        for row in reader:
            if len(row) < 7:
                raise ValueError(f"{path}: short row {row}")
            layer_a, layer_b = row[0], row[3]
            seen.update((layer_a, layer_b))
            a = (float(row[1]), float(row[2]))
            b = (float(row[4]), float(row[5]))
            current_ma = abs(float(row[6])) * 1000.0
            count += 1
            if layer_a not in tech or layer_b not in tech:
                unmatched.append(f"{layer_a}-{layer_b} at ({a[0]:.2f}, {a[1]:.2f}): layer not in the technology LEF")
                continue
            if layer_a != layer_b:
                pair = tuple(sorted((layer_a, layer_b), key=list(tech).index))
                cut = cut_layer(tech, *pair) or f"{pair[0]}-{pair[1]}"
                peak[cut] = max(peak.get(cut, 0.0), current_ma)
                found = nearest_via(index, net, pair[0], pair[1], a, b)
                if found is None:
                    if current_ma > 0.0:
                        unmatched.append(f"{pair[0]}-{pair[1]} via near ({a[0]:.2f}, {a[1]:.2f})")
                    continue
                # Every resistor that the solver puts on one via array carries part of its current.
                key = (pair, found[2])
                total, cuts = vias.get(key, (0.0, found[1]))
                vias[key] = (total + current_ma, cuts)
                continue
            peak[layer_a] = max(peak.get(layer_a, 0.0), current_ma)
            width = wire_width(index, net, layer_a, a, b)
            if width is None:
                # A cell's own supply pin joins it to the rail; that is no grid wire.
                if current_ma > 0.0 and not in_cell(index, a, b):
                    unmatched.append(f"{layer_a} segment ({a[0]:.2f}, {a[1]:.2f}) to ({b[0]:.2f}, {b[1]:.2f})")
                continue
            record(worst, over, layer_a, Use(net, current_ma, tech[layer_a][1] * width, width, a))

    for (pair, centre), (current_ma, cuts) in vias.items():
        cut = cut_layer(tech, *pair)
        if cut is None:
            unmatched.append(f"via {pair[0]}-{pair[1]} at ({centre[0]:.2f}, {centre[1]:.2f}): no single cut layer")
            continue
        record(worst, over, cut, Use(net, current_ma, tech[cut][1] * cuts, cuts, centre))
    return count, worst, peak, seen, over, unmatched


class Use:
    """The current of one wire segment or via array against its DC limit."""

    def __init__(self, net, current_ma, limit_ma, size, place):
        self.net = net
        self.current_ma = current_ma
        self.limit_ma = limit_ma
        self.size = size
        self.place = place
        self.share = current_ma / limit_ma


def record(worst, over, layer, use):
    if layer not in worst or use.share > worst[layer].share:
        worst[layer] = use
    if use.share > LIMIT_SHARE:
        over.append((use.share, layer, use))


# A layer whose largest current is below this share of the net's largest
# carries none: the solver holds all of its nodes at the source voltage.
NO_CURRENT_SHARE = 1e-6


def print_layers(title, size_label, layers, worst, quiet, fed):
    """One line per layer: the worst use over both nets, or why there is none."""
    print(f"{'':6}{title:<10} {'net':<4} {'use':>6}  {'current mA':>10}  {size_label:>8}  {'limit mA':>8}  place (um)")
    failed = 0
    for layer in layers:
        if layer in worst:
            use = worst[layer]
            status = "PASS" if use.share <= LIMIT_SHARE else "FAIL"
            size = f"{use.size:.2f}" if isinstance(use.size, float) else str(use.size)
            print(f"{status}  {layer:<10} {use.net:<4} {use.share:6.1%}  {use.current_ma:10.3f}  {size:>8}  "
                  f"{use.limit_ma * LIMIT_SHARE:8.3f}  ({use.place[0]:.2f}, {use.place[1]:.2f})")
            failed += status == "FAIL"
        elif layer in fed:
            print(f"FED   {layer:<10} not checked: this run feeds {' and '.join(fed[layer])} at the block pins "
                  f"on this layer, which then carries no current. The top's run loads it.")
        elif layer in quiet:
            print(f"FAIL  {layer:<10} carries no current in {' and '.join(quiet[layer])}, yet no block pin is on it")
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="electromigration of every supply wire and via")
    parser.add_argument("level", help="acq_slice or acq_top")
    parser.add_argument("--run", help="a sign-off out folder with ir/ and layout/ (default: build/signoff/LEVEL)")
    parser.add_argument("--currents", nargs="*", help="NET.current.csv files (default: the run's ir folder)")
    parser.add_argument("--def", dest="def_path", help="the routed layout (default: the run's layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs with supply pins (a hardened block)")
    args = parser.parse_args()

    results = em_results(args.level, args.run, args.currents, args.def_path, args.lef)
    if isinstance(results, str):
        print(f"FAIL  inputs  {results}")
        print("check_em: FAIL")
        return 1
    failures = report(args.level, results)
    print(f"check_em: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


def em_results(level, run=None, currents=None, def_path=None, extra_lefs=()):
    """Every net's worst use by layer, or the reason why the inputs can't be read."""
    run = run or f"build/signoff/{level}"
    currents = currents or sorted(glob.glob(f"{run}/ir/*.current.csv"))
    def_path = def_path or f"{run}/layout/final.def"
    tech_path = f"{PDK}/sg13g2_stdcell/lef/sg13g2_tech.lef"
    lefs = [f"{PDK}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted(glob.glob(f"{PDK}/sg13g2_sram/lef/*.lef"))
    lefs += list(extra_lefs)
    if level == "acq_top" and not extra_lefs:
        lefs.append("build/acq_slice/acq_slice.lef")

    if not currents:
        return f"no current tables for {level} in {run}/ir"
    try:
        tech = read_tech(tech_path)
        macros = read_supply_pins(lefs)
        nets = [os.path.basename(path).split(".")[0] for path in currents]
        layout = read_def(def_path, set(nets))
    except (OSError, ValueError, IndexError) as error:
        return str(error)
    index = index_layout(layout, macros, tech)

    results = {"tech": tech, "layout": layout, "nets": {}}
    for path, net in zip(currents, nets):
        try:
            results["nets"][net] = check_net(path, net, index, tech)
        except (OSError, ValueError) as error:
            results["nets"][net] = str(error)
    return results


def report(level, results):
    """Prints the worst use of each layer and via layer; returns the number of failures."""
    tech = results["tech"]
    layout = results["layout"]
    print(f"check_em: {level}, use of the DC limit, which is {LIMIT_SHARE:.0%} at most at the workload's power")

    failures = 0
    worst = {}
    quiet = {}
    fed = {}
    for net, outcome in results["nets"].items():
        if isinstance(outcome, str):
            print(f"FAIL  {net:<4}  {outcome}")
            failures += 1
            continue
        count, net_worst, peak, seen, over, unmatched = outcome
        if count == 0:
            print(f"FAIL  {net:<4}  the current table holds no segment")
            failures += 1
            continue

        # Layers without current, and grid layers that the table lacks
        largest = max(peak.values(), default=0.0)
        for layer, current_ma in peak.items():
            if current_ma <= largest * NO_CURRENT_SHARE:
                net_worst.pop(layer, None)
                target = fed if layer in layout.pin_layers.get(net, ()) else quiet
                target.setdefault(layer, []).append(net)
        for layer, use in net_worst.items():
            if layer not in worst or use.share > worst[layer].share:
                worst[layer] = use
        drawn = {layer for wire_net, layer, *_ in layout.wires if wire_net == net}
        for layer in sorted(drawn - seen, key=list(tech).index):
            print(f"FAIL  {net:<4}  {layer} has wires of the net but no node in the current table")
            failures += 1
        if over:
            print(f"FAIL  {net:<4}  {len(over)} of {count} segments over {LIMIT_SHARE:.0%}")
            failures += 1
        if unmatched:
            print(f"FAIL  {net:<4}  {len(unmatched)} segments with current match no wire or via, such as {unmatched[0]}")
            failures += 1

    # A layer without current in one net may still carry it in the other.
    for layer in list(fed) + list(quiet):
        if layer in worst:
            fed.pop(layer, None)
            quiet.pop(layer, None)

    order = list(tech)
    layers = sorted(set(worst) | set(fed) | set(quiet), key=lambda name: order.index(name) if name in order else len(order))
    metals = [layer for layer in layers if layer in tech and tech[layer][0] == "ROUTING"]
    cuts = [layer for layer in layers if layer not in metals]
    failures += print_layers("Wires", "width um", metals, worst, quiet, fed)
    failures += print_layers("Vias", "cuts", cuts, worst, quiet, fed)
    return failures


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  crash  {type(error).__name__}: {error}")
        print("check_em: FAIL")
        sys.exit(1)
