#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_antenna_strict.sh : antenna rules with diodes counted per layer
# ------------------------------------------------------------------------------
# The kit's antenna deck takes a net as protected when a diode or a driver's
# diffusion is anywhere on it, even where only a higher metal joins it, so a
# long lower-metal stretch that reaches a gate before the diode does can pass.
# This run uses a copy of the deck, edited at run time, that counts a diode
# only on the layers up to which it is already joined. The check fails on any
# marker, on a deck copy that was not edited as intended, and on a missing or
# incomplete report.

set -euo pipefail

level=${1:-acq_top}
gds=${2:-build/$level/final.gds}
out=build/checks/antenna_$level
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "antenna-strict: FAIL $*"; exit 1; }

[[ -f $gds ]] || fail "no layout $gds"
[[ -f $deck_dir/antenna.drc ]] || fail "no antenna deck in the kit"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out"

# Deck copy with diodes counted per layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

edits=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "diode flag not cleared in the deck copy"
grep -q '"d" => diode, var =>' "$out/strict.drc" || fail "ratio expression not edited in the deck copy"
[[ $edits -eq 4 ]] || fail "expected 4 edited lines in the deck copy, found $edits"

# Run
rm -f "$out/report.lyrdb"
klayout -b -r "$out/strict.drc" -rd threads="$threads" -rd input="$(realpath "$gds")" \
  -rd topcell="$level" -rd report="$(realpath "$out")/report.lyrdb" > "$out/klayout.log" 2>&1 \
  || { tail -n 20 "$out/klayout.log"; fail "klayout stopped"; }

# Report
${PYTHON_EXE:-python3} - "$out/report.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
rules = [c.findtext("name") for c in root.find("categories").findall("category")]
needed = {"Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"}
missing = sorted(needed - set(rules))
if missing:
    print("antenna-strict: FAIL rules missing from the report:", " ".join(missing))
    sys.exit(1)

counts = {}
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

print(f"antenna-strict: {len(rules)} rules run, {sum(counts.values())} markers")
for rule, count in sorted(counts.items()):
    print(f"  {rule:24s} {count}")
sys.exit(1 if counts else 0)
EOF
echo "antenna-strict: PASS $level"
