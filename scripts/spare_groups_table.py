#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_groups_table.py : spare group centres of the routed levels as a table
# ------------------------------------------------------------------------------
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    sys.exit(1)


def centres(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"{def_path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {def_path}")
    units = int(units.group(1))
    groups = defaultdict(list)
    pattern = re.compile(r"-\s+(spare_(\w+?)_(\d+)_(?:cell|tie)\d+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)")
    for match in pattern.finditer(text):
        groups[(match.group(2), int(match.group(3)))].append((int(match.group(4)), int(match.group(5))))
    if not groups:
        fail(f"no spare groups in {def_path}")
    result = defaultdict(list)
    for (module, index), points in sorted(groups.items()):
        x = sum(point[0] for point in points) / len(points) / units
        y = sum(point[1] for point in points) / len(points) / units
        result[module].append((index, x, y, len(points)))
    return result


print("============= ================= ====== =========================================================")
print("Level         Module            Groups Group centres (x, y)")
print("============= ================= ====== =========================================================")
for level in ("acq_slice", "acq_top"):
    for module, entries in centres(f"build/{level}/final.def").items():
        places = [f"({x:.0f}, {y:.0f})" for _, x, y, _ in entries]
        lines = []
        line = ""
        for place in places:
            candidate = f"{line}, {place}" if line else place
            if len(candidate) > 57:
                lines.append(line + ",")
                line = place
            else:
                line = candidate
        lines.append(line)
        print(f"{'``' + level + '``':<13} {'``u_' + module + '``':<17} {len(entries):>6} {lines[0]}")
        for extra in lines[1:]:
            print(f"{'':<13} {'':<17} {'':>6} {extra}")
print("============= ================= ====== =========================================================")
