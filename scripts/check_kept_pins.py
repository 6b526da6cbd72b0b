#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_kept_pins.py : routed pins and outline against the kept ones
# ------------------------------------------------------------------------------
import re
import sys

OUTLINES = {"acq_slice": (1260.0, 1047.06), "acq_top": (2840.64, 2147.04)}


def fail(text):
    print(f"FAIL  {text}")
    print("kept-pins: FAIL")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_kept_pins.py LEVEL DEF KEPT")
level, def_path, kept_path = sys.argv[1:]
try:
    text = open(def_path).read()
    kept_text = open(kept_path).read()
except OSError as error:
    fail(f"{error.filename}: {error.strerror}")

kept = {}
for line in kept_text.splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    match = re.fullmatch(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}", line)
    if not match:
        fail(f"unparsed line in {kept_path}: {line[:80]}")
    name, layer, x, y, width, height = match.groups()
    kept[name] = (layer, float(x), float(y), float(width), float(height))

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
if not units or not die or not section or not kept:
    fail(f"{def_path} has no units, outline or pins, or {kept_path} is empty")
units = int(units.group(1))
failures = 0

outline = (int(die.group(1)) / units, int(die.group(2)) / units)
if level not in OUTLINES:
    fail(f"no kept outline for {level}")
if any(abs(a - b) > 1e-6 for a, b in zip(outline, OUTLINES[level])):
    print(f"FAIL  outline {outline[0]:.2f} x {outline[1]:.2f} um, kept {OUTLINES[level][0]:.2f} x {OUTLINES[level][1]:.2f} um")
    failures += 1

seen = set()
for block in section.group(2).split(";")[:-1]:
    name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
    if not name:
        fail(f"unparsed pin: {block.strip()[:80]}")
    name = name.group(1).replace("\\", "")
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
        continue
    shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", block)
    if len(shapes) != 1 or not place:
        print(f"FAIL  pin {name}: {len(shapes)} shapes or not placed in orientation N")
        failures += 1
        continue
    layer, x1, y1, x2, y2 = shapes[0]
    x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
    x, y = (int(value) for value in place.groups())
    found = (layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units, (x2 - x1) / units, (y2 - y1) / units)
    seen.add(name)
    if name not in kept:
        print(f"FAIL  pin {name} is not among the kept pins")
        failures += 1
    elif found[0] != kept[name][0] or any(abs(a - b) > 1e-6 for a, b in zip(found[1:], kept[name][1:])):
        print(f"FAIL  pin {name}: {found[0]} at ({found[1]:g}, {found[2]:g}), kept {kept[name][0]} at ({kept[name][1]:g}, {kept[name][2]:g})")
        failures += 1
for name in sorted(set(kept) - seen):
    print(f"FAIL  kept pin {name} is missing")
    failures += 1

print(f"kept-pins {level}: {len(seen)} pins, outline {outline[0]:.2f} x {outline[1]:.2f} um")
print(f"kept-pins {level}: {'PASS' if not failures else 'FAIL'}")
sys.exit(1 if failures else 0)
