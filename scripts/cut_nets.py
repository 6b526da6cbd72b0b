#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cut_nets.py : nets across horizontal cuts of a placed top
# ------------------------------------------------------------------------------

import argparse
import re
import sys


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_def(path):
    units = None
    components = {}
    pins = {}
    nets = []
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path} has no UNITS line")
    units = float(match.group(1))
    for statement in text.split(";"):
        lines = statement.strip().splitlines()
        while lines and not lines[0].strip().startswith("-"):
            words = lines.pop(0).split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words and words[0] == "END":
                section = None
        words = " ".join(lines).split()
        if not words:
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if "(" in words:
                at = words.index("(")
                components[name] = (master, float(words[at + 1]) / units, float(words[at + 2]) / units,
                                    words[at + 4])
        elif section == "PINS":
            name = words[1]
            if "(" in words and ("PLACED" in words or "FIXED" in words):
                key = "PLACED" if "PLACED" in words else "FIXED"
                at = words.index(key)
                pins[name] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        elif section == "NETS":
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            nets.append((words[1], terms))
    return components, pins, nets


def read_lef_pins(paths):
    """{master: (width, height, {pin: (x, y)})} with the centre of each pin's first shape."""
    masters = {}
    for path in paths:
        master = pin = None
        for raw in open(path):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master and words[0] == "SIZE":
                masters[master][0:2] = [float(words[1]), float(words[3])]
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "RECT" and pin not in masters[master][2]:
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                masters[master][2][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == master:
                master = None
    return masters


def place_point(point, size, orient):
    x, y = point
    width, height = size
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise ValueError(f"orientation {orient} not handled")
    return table[orient]


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cuts", default="", help="y of each cut in um, comma separated")
    parser.add_argument("--step", type=float, default=100.0, help="cut spacing when --cuts is empty")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block whose pins count where they lie")
    args = parser.parse_args()

    components, pins, nets = read_def(args.def_file)
    blocks = read_lef_pins(args.lef)
    if not components or not nets:
        print("cut_nets: FAIL, no components or nets read")
        return 1
    top = max(c[2] for c in components.values())
    cuts = [float(v) for v in args.cuts.split(",") if v] or \
        [args.step * k for k in range(1, int(top // args.step) + 1)]

    spans = []
    unplaced = 0
    for name, terms in nets:
        ys = []
        for owner, pin in terms:
            if owner == "PIN":
                continue
            if owner not in components:
                unplaced += 1
                continue
            master, x, y, orient = components[owner]
            if master in blocks:
                width, height, shapes = blocks[master]
                if pin not in shapes:
                    raise ValueError(f"pin {pin} of {master} not in its LEF")
                y += place_point(shapes[pin], (width, height), orient)[1]
            ys.append(y)
        for owner, pin in terms:
            if owner == "PIN" and pin in pins:
                ys.append(pins[pin][1])
        if len(ys) >= 2:
            spans.append((min(ys), max(ys)))
    print(f"cut_nets: {len(nets)} nets, {len(components)} components, {unplaced} terminals on unplaced components")
    print(f"{'cut y (um)':>10}  {'nets across':>11}")
    for cut in cuts:
        count = sum(1 for low, high in spans if low < cut < high)
        print(f"{cut:10.1f}  {count:11d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
