#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_utilization.py : row utilization with and without spares and decaps
# ------------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys


def fail(text):
    print(f"FAIL  {text}")
    print("layout-utilization: FAIL")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--def", dest="def_path")
args = parser.parse_args()
def_path = args.def_path or f"build/{args.level}/final.def"
if not os.path.isfile(def_path):
    fail(f"{def_path} is missing")

kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
if not os.path.isfile(kit):
    fail(f"{kit} is missing")
sizes = read_sizes([kit])
text = open(def_path).read()

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"no units in {def_path}")
units = int(units.group(1))

# Row area
row_area = 0.0
site_width = 0.48
row_height = 3.78
for row in re.finditer(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M):
    if row.group(1) != "CoreSite":
        fail(f"row of site {row.group(1)}")
    row_area += int(row.group(2)) * int(row.group(3)) * site_width * row_height
if row_area == 0:
    fail("no rows read")

# Cell area by kind
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail("no components section")
areas = {"logic": 0.0, "spare": 0.0, "decap": 0.0, "fill": 0.0}
counts = dict.fromkeys(areas, 0)
components = 0
for line in section.group(2).split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
    if not match:
        if line.strip():
            fail(f"unparsed component: {line.strip()[:80]}")
        continue
    components += 1
    name, master = match.groups()
    if not master.startswith("sg13g2_"):
        continue
    if master not in sizes:
        fail(f"no size for {master}")
    if master.startswith("sg13g2_decap"):
        kind = "decap"
    elif master.startswith("sg13g2_fill"):
        kind = "fill"
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        kind = "logic"
    areas[kind] += sizes[master]
    counts[kind] += 1
if components != int(section.group(1)):
    fail(f"{components} components read, {section.group(1)} declared")

print(f"layout-utilization {args.level}: {def_path}, rows {row_area:,.0f} um2")
print(f"      {'Cells':<24} {'Count':>7} {'Area (um2)':>12} {'Utilization':>12}")
total = 0.0
number = 0
for label, kinds in (("logic", ["logic"]), ("logic and spares", ["spare"]), ("with decaps", ["decap"])):
    total += sum(areas[kind] for kind in kinds)
    number += sum(counts[kind] for kind in kinds)
    print(f"      {label:<24} {number:>7,} {total:>12,.0f} {total / row_area:>11.1%}")
print(f"      {'spares alone':<24} {counts['spare']:>7,} {areas['spare']:>12,.0f} {areas['spare'] / row_area:>11.2%}")
print(f"      {'decaps alone':<24} {counts['decap']:>7,} {areas['decap']:>12,.0f} {areas['decap'] / row_area:>11.1%}")
print(f"      {'fillers':<24} {counts['fill']:>7,} {areas['fill']:>12,.0f} {areas['fill'] / row_area:>11.1%}")
print(f"layout-utilization {args.level}: PASS")
