#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py : spare group reach and metal revision ties
# ------------------------------------------------------------------------------
import argparse
import glob
import math
import os
import re
import statistics
import sys

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_stdcell"
CELL_LEF = KIT + "/lef/sg13g2_stdcell.lef"
CELL_LIB = KIT + "/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Limit of the specification, 90% of a module's registers within this
# Manhattan distance of a group's centre
REACH_LIMIT_UM = 120.0
REACH_PERCENT = 90

TIE_CELLS = {0: "sg13g2_tielo", 1: "sg13g2_tiehi"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

def read_cell_sizes(path):
    """Size and output pins of every cell of the LEF, in um."""
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"name": words[1], "size": None, "outputs": set()}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                cell["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell["name"]:
                    cell = None
    if not cells or any(cell["size"] is None for cell in cells.values()):
        raise CheckError(f"{path}: no cells or a cell without a size")
    return cells


def read_sequential_cells(path):
    """Cells of the Liberty with a flip-flop or latch group."""
    sequential = set()
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
    if not sequential:
        raise CheckError(f"{path}: no flip-flop or latch cells")
    return sequential


# ------------------------------------------------------------------------------
# Flow settings and RTL
# ------------------------------------------------------------------------------

def setup_value(path, name):
    with open(path) as handle:
        matches = re.findall(rf"^\s*set\s+{name}\s+(.*?)\s*$", handle.read(), re.M)
    if len(matches) != 1:
        raise CheckError(f"{path}: {len(matches)} settings of {name}, one expected")
    return matches[0]


def spare_groups(path):
    value = setup_value(path, "spare_groups")
    match = re.fullmatch(r"\{([^{}]*)\}", value)
    words = match.group(1).split() if match else []
    if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        raise CheckError(f"{path}: spare_groups cannot be read: {value}")
    groups = dict(zip(words[0::2], (int(word) for word in words[1::2])))
    if any(count < 1 for count in groups.values()):
        raise CheckError(f"{path}: spare_groups has a module without groups: {value}")
    return groups


def group_prefix(module):
    # The spare stage drops every "u_" of the module's name.
    return "spare_" + module.replace("u_", "")


def verilog_number(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d*)'([hHbBdDoO])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"h": 16, "b": 2, "d": 10, "o": 8}[match.group(2).lower()])
    if text.isdigit():
        return int(text)
    raise CheckError(f"METAL_REVISION value cannot be read: {text}")


def metal_revision(rtl_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        with open(path) as handle:
            for match in re.finditer(r"\b(?:local)?param(?:eter)?\b[^;=]*\bMETAL_REVISION\s*=\s*([^;,)]+)",
                                     handle.read()):
                found.append((path, match.group(1)))
    if len(found) != 1:
        raise CheckError(f"{len(found)} definitions of METAL_REVISION in {rtl_dir}, one expected")
    path, text = found[0]
    return verilog_number(text), path


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(path):
    """The DEF's statements, split at ';', as word lists with their section."""
    section = None
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.split()
            if not stripped or stripped[0].startswith("#"):
                continue
            if stripped[0] == "END" and not words:
                if len(stripped) > 1 and stripped[1] == section:
                    section = None
                continue
            if not words:
                start = number
            for word in stripped:
                if word.endswith(";") and not word.endswith("\\;"):
                    if word != ";":
                        words.append(word[:-1])
                    if words:
                        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                            section = words[0]
                        yield section, words, start
                    words = []
                    start = number
                else:
                    words.append(word)
    if words:
        raise CheckError(f"{path}: statement without its ';' at the end of the file")


PLACEMENT = ("PLACED", "FIXED", "COVER")


def parse_component(words, units, number):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"line {number}: component cannot be read: {' '.join(words[:6])}")
    component = {"name": unescape(words[1]), "master": words[2], "status": "UNPLACED",
                 "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word != "+":
            raise CheckError(f"line {number}: unexpected '{word}' in component {words[1]}")
        key = words[index + 1] if index + 1 < len(words) else ""
        if key in PLACEMENT:
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise CheckError(f"line {number}: placement of {words[1]} cannot be read")
            component["status"] = key
            component["x"] = int(words[index + 3]) / units
            component["y"] = int(words[index + 4]) / units
            component["orient"] = words[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif key == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 4
        else:
            raise CheckError(f"line {number}: unknown component attribute '{key}' of {words[1]}")
    return component


def parse_net(words, number):
    """Name and (component, pin) connections of a net; PIN for a port."""
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"line {number}: net cannot be read: {' '.join(words[:6])}")
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise CheckError(f"line {number}: connection of net {words[1]} not closed")
        inner = words[index + 1:close]
        if len(inner) < 2 or (len(inner) > 2 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise CheckError(f"line {number}: connection of net {words[1]} cannot be read: {' '.join(inner)}")
        connections.append((unescape(inner[0]), unescape(inner[1])))
        index = close + 1
    if index < len(words) and words[index] != "+":
        raise CheckError(f"line {number}: unexpected '{words[index]}' in net {words[1]}")
    return unescape(words[1]), connections


def read_def(path, nets=False):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    units = None
    components = {}
    connections = {}
    declared = {}
    for section, words, number in def_statements(path):
        if section is None and words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            declared[words[0]] = int(words[1])
        elif section == "COMPONENTS":
            if units is None:
                raise CheckError(f"{path}: components ahead of UNITS")
            component = parse_component(words, units, number)
            components[component["name"]] = component
        elif section == "NETS" and nets:
            name, pins = parse_net(words, number)
            connections[name] = pins
    if units is None or "COMPONENTS" not in declared:
        raise CheckError(f"{path}: no UNITS or no COMPONENTS section")
    if len(components) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    if nets and len(connections) != declared.get("NETS", -1):
        raise CheckError(f"{path}: {len(connections)} nets read, {declared.get('NETS')} declared")
    return components, connections


def centre(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def known_master(component, cells):
    if component["master"] not in cells:
        raise CheckError(f"{component['name']}: master {component['master']} is not in {CELL_LEF}")
    if component["x"] is None:
        raise CheckError(f"{component['name']} is not placed")


# ------------------------------------------------------------------------------
# Reach of the spare groups
# ------------------------------------------------------------------------------

def percentile(values, percent):
    """Nearest rank: the smallest value with at least this percentage at or below it."""
    ordered = sorted(values)
    rank = (percent * len(ordered) + 99) // 100
    return ordered[max(0, rank - 1)]


def check_reach(level, def_path, setup_path):
    groups = spare_groups(setup_path)
    cells = read_cell_sizes(CELL_LEF)
    sequential = read_sequential_cells(CELL_LIB)
    components, _ = read_def(def_path)
    print(f"spare-reach {level}: {def_path}, groups from {setup_path}")

    # Group centres
    pattern = re.compile(r"(spare_.+)_(\d+)_(?:cell|tie)\d+")
    members = {}
    for component in components.values():
        match = pattern.fullmatch(component["name"])
        if match:
            known_master(component, cells)
            members.setdefault((match.group(1), int(match.group(2))), []).append(centre(component, cells))
    failures = 0
    prefixes = {group_prefix(module): module for module in groups}
    for prefix, group in sorted(members):
        if prefix not in prefixes:
            print(f"FAIL  {prefix}_{group}: spare group of no module in spare_groups")
            failures += 1

    print(f"{'':6}{'Module':<16}{'Groups':>7}{'Registers':>10}{'Median':>9}{'90%':>9}{'Max':>9}   (um)")
    for module, count in groups.items():
        found = sorted(group for prefix, group in members if prefix == group_prefix(module))
        if found != list(range(count)):
            print(f"FAIL  {module:<16} groups {found}, {count} expected")
            failures += 1
        centres = []
        for group in found:
            points = members[(group_prefix(module), group)]
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

        # Registers of the module
        distances = []
        for component in components.values():
            if component["name"].startswith(module + ".") and component["master"] in sequential:
                known_master(component, cells)
                x, y = centre(component, cells)
                distances.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) if centres else math.inf)
        if not distances or not centres:
            print(f"FAIL  {module:<16} {len(distances)} registers, {len(centres)} groups")
            failures += 1
            continue

        median = statistics.median(distances)
        share = percentile(distances, REACH_PERCENT)
        ok = share <= REACH_LIMIT_UM
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL':<6}{module:<16}{len(centres):>7}{len(distances):>10}"
              f"{median:>9.1f}{share:>9.1f}{max(distances):>9.1f}")
    print(f"spare-reach {level}: {'PASS' if not failures else 'FAIL'} "
          f"({REACH_PERCENT}% of registers within {REACH_LIMIT_UM:.0f} um of a group's centre)")
    return failures == 0


# ------------------------------------------------------------------------------
# Metal revision ties
# ------------------------------------------------------------------------------

def check_ties(level, def_path, setup_path, rtl_dir):
    bits = int(setup_value(setup_path, "metal_bits"))
    pattern = setup_value(setup_path, "metal_bit_pattern")
    if pattern != "{*.u_metal_bit.u_tie_*}":
        raise CheckError(f"{setup_path}: metal_bit_pattern {pattern} is not the one this check knows")
    if bits < 1:
        raise CheckError(f"{setup_path}: {bits} metal revision bits at {level}")
    revision, revision_file = metal_revision(rtl_dir)
    cells = read_cell_sizes(CELL_LEF)
    components, nets = read_def(def_path, nets=True)
    print(f"metal-ties {level}: {def_path}, METAL_REVISION = {revision} ({revision_file})")

    # Pin to net
    net_of = {}
    loads = {}
    for name, pins in nets.items():
        loads[name] = len(pins)
        for pin in pins:
            net_of[pin] = name

    pairs = {}
    for component in components.values():
        match = re.fullmatch(r"(.*\.g_metal\[(\d+)\]\.u_metal_bit)\.u_tie_\w+", component["name"])
        if match:
            pairs.setdefault(int(match.group(2)), []).append(component)
        elif ".u_metal_bit.u_tie_" in component["name"]:
            raise CheckError(f"revision tie {component['name']} has no bit index")
    failures = 0
    if sorted(pairs) != list(range(bits)):
        print(f"FAIL  revision bits {sorted(pairs)}, 0 to {bits - 1} expected")
        failures += 1

    for bit in sorted(pairs):
        pair = pairs[bit]
        problems = []
        if len(pair) != 2:
            print(f"FAIL  bit {bit}: {len(pair)} tie cells, 2 expected")
            failures += 1
            continue
        used = []
        free = []
        for component in pair:
            known_master(component, cells)
            outputs = cells[component["master"]]["outputs"]
            if len(outputs) != 1:
                raise CheckError(f"{component['master']} has {len(outputs)} outputs, 1 expected")
            net = net_of.get((component["name"], next(iter(outputs))))
            component["net"] = net
            (used if net and loads[net] > 1 else free).append(component)
            if component["status"] != "FIXED":
                problems.append(f"{component['name']} is {component['status']}, not FIXED")
        if len(used) != 1:
            problems.append(f"{len(used)} cells drive a load, 1 expected")
        else:
            expected = TIE_CELLS[(revision >> bit) & 1]
            if used[0]["master"] != expected:
                problems.append(f"used cell is {used[0]['master']}, METAL_REVISION bit {bit} needs {expected}")
        # Synthesis leaves the free output on a net of its own, which drives nothing.
        for component in free:
            if component["net"] and loads[component["net"]] != 1:
                problems.append(f"free cell {component['master']} output is on net {component['net']} "
                                f"({loads[component['net']]} pins), nothing else expected")

        first, second = pair
        (x1, y1), (x2, y2) = centre(first, cells), centre(second, cells)
        gap = abs(x1 - x2)
        width = (cells[first["master"]]["size"][0] + cells[second["master"]]["size"][0]) / 2
        if first["y"] != second["y"]:
            problems.append(f"rows at y = {first['y']:.2f} and {second['y']:.2f} um")
        if abs(gap - width) > 1e-6:
            problems.append(f"centres {gap:.2f} um apart, {width:.2f} um when abutted")

        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL  bit {bit}: {problem}")
        else:
            print(f"PASS  bit {bit}: {used[0]['master']} drives {used[0]['net']} ({loads[used[0]['net']]} pins), "
                  f"{free[0]['master']} open, both FIXED at y = {first['y']:.2f} um, centres {gap:.2f} um apart")
    print(f"metal-ties {level}: {'PASS' if not failures else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["reach", "ties"])
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", help="layout, build/LEVEL/final.def by default")
    parser.add_argument("--setup", help="flow settings, flow/LEVEL/setup.tcl by default")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()
    def_path = arguments.def_path or f"build/{arguments.level}/final.def"
    setup_path = arguments.setup or f"flow/{arguments.level}/setup.tcl"
    name = "spare-reach" if arguments.check == "reach" else "metal-ties"
    try:
        for path in (setup_path, CELL_LEF, CELL_LIB):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        if arguments.check == "reach":
            passed = check_reach(arguments.level, def_path, setup_path)
        else:
            passed = check_ties(arguments.level, def_path, setup_path, arguments.rtl)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print(f"{name} {arguments.level}: FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
