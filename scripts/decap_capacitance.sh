#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# decap_capacitance.sh : decap cell capacitance and free row space
# ------------------------------------------------------------------------------
set -euo pipefail

out=${DECAP_DIR:-build/checks/decap_capacitance}
slice_def=${SLICE_DEF:-build/acq_slice/final.def}
top_def=${TOP_DEF:-build/acq_top/final.def}
slice_run=${SLICE_RUN:-build/signoff/acq_slice}
top_run=${TOP_RUN:-build/signoff/acq_top}
frequency=115e6
nominal_supply=1.2
droop=0.06

fail() { echo "decap_capacitance: FAIL $*"; exit 1; }

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
spiceinit=$kit/libs.tech/ngspice/.spiceinit
cells=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
lef=$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
for file in "$models" "$spiceinit" "$cells" "$lef" "$kit/libs.tech/ngspice/osdi/psp103.osdi" "$slice_def" "$top_def" \
    "$slice_run/report.json" "$slice_run/power/instances.tsv" "$top_run/report.json" "$top_run/power/instances.tsv"; do
    [[ -s $file ]] || fail "missing $file"
done
command -v ngspice > /dev/null || fail "ngspice not found"
command -v python3 > /dev/null || fail "python3 not found"

rm -rf "$out"
mkdir -p "$out"
cp "$spiceinit" "$out/.spiceinit"

# ------------------------------------------------------------------------------
# Cell sizes from the LEF
# ------------------------------------------------------------------------------
lef_size() {
    awk -v cell="$1" '$1 == "MACRO" { inside = ($2 == cell) }
        inside && $1 == "SIZE" { print $2, $4; exit }' "$lef"
}

declare -A width height
for cell in sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8; do
    read -r width[$cell] height[$cell] < <(lef_size $cell) || fail "no SIZE for $cell in $lef"
    [[ ${width[$cell]} =~ ^[0-9.]+$ ]] || fail "unparsed SIZE for $cell"
done
site=$(awk '$1 == "SITE" && $2 == "CoreSite" { inside = 1 }
    inside && $1 == "SIZE" { print $2; exit }' "$lef")
[[ $site =~ ^[0-9.]+$ ]] || fail "no CoreSite width in $lef"

# ------------------------------------------------------------------------------
# Capacitance by corner
# ------------------------------------------------------------------------------
# Each cell sits alone on its own source at the corner's supply. The AC current
# at the core clock gives C, and the charge of a 5% step down checks it.
declare -A capacitance
deviation=0
for corner in "slow ss 1.08 125" "typ tt 1.20 25" "fast ff 1.32 -40"; do
    read -r name process supply temperature <<< "$corner"
    deck=$out/decap_$name.cir
    cat > "$deck" << EOF
* sg13g2 decap cells at $name ($process, $supply V, $temperature C)
.lib $models mos_$process
.include $cells
.temp $temperature

Vfour supply_four 0 dc $supply ac 1 pwl(0 $supply 1n $supply 1.1n {$supply*0.95} 3n {$supply*0.95})
Xfour supply_four 0 sg13g2_decap_4
Veight supply_eight 0 dc $supply ac 1 pwl(0 $supply 1n $supply 1.1n {$supply*0.95} 3n {$supply*0.95})
Xeight supply_eight 0 sg13g2_decap_8

.control
ac lin 1 $frequency $frequency
let ac_four = -imag(i(Vfour)) / (2 * pi * $frequency)
let ac_eight = -imag(i(Veight)) / (2 * pi * $frequency)
echo "RESULT ac sg13g2_decap_4 \$&ac_four"
echo "RESULT ac sg13g2_decap_8 \$&ac_eight"
tran 1p 3n
meas tran charge_four integ i(Vfour) from=0.5n to=3n
meas tran charge_eight integ i(Veight) from=0.5n to=3n
let step_four = charge_four / ($supply * 0.05)
let step_eight = charge_eight / ($supply * 0.05)
echo "RESULT step sg13g2_decap_4 \$&step_four"
echo "RESULT step sg13g2_decap_8 \$&step_eight"
.endc
.end
EOF
    (cd "$out" && PDK=ihp-sg13g2 timeout 300 ngspice -b "decap_$name.cir" > "decap_$name.log" 2>&1) \
        || fail "ngspice stopped at $name, see $out/decap_$name.log"

    for cell in sg13g2_decap_4 sg13g2_decap_8; do
        ac=$(awk -v cell=$cell '$1 == "RESULT" && $2 == "ac" && $3 == cell { print $4 }' "$out/decap_$name.log")
        step=$(awk -v cell=$cell '$1 == "RESULT" && $2 == "step" && $3 == cell { print $4 }' "$out/decap_$name.log")
        [[ $ac =~ ^[0-9.]+[eE]-1[0-9]$ && $step =~ ^[0-9.]+[eE]-1[0-9]$ ]] \
            || fail "$cell at $name: no result parsed from $out/decap_$name.log"
        awk -v ac="$ac" -v step="$step" 'BEGIN { exit !(ac > 0 && (ac - step) / ac < 0.02 && (step - ac) / ac < 0.02) }' \
            || fail "$cell at $name: AC $ac F and step $step F differ by more than 2%"
        capacitance[$cell,$name]=$(awk -v value="$ac" 'BEGIN { printf "%.2f", value * 1e15 }')
        deviation=$(awk -v ac="$ac" -v step="$step" -v worst="$deviation" \
            'BEGIN { d = 100 * (ac > step ? ac - step : step - ac) / ac; printf "%.2f", (d > worst ? d : worst) }')
    done
done

# ------------------------------------------------------------------------------
# Cell table
# ------------------------------------------------------------------------------
{
    echo "Cell capacitance (fF, AC at 115 MHz) and size"
    printf "%-16s %7s %7s %7s %7s %9s %9s\n" cell slow typ fast sites area_um2 typ_fF/um2
    for cell in sg13g2_decap_4 sg13g2_decap_8; do
        read -r sites area density < <(awk -v w="${width[$cell]}" -v h="${height[$cell]}" -v s="$site" \
            -v c="${capacitance[$cell,typ]}" 'BEGIN { printf "%d %.4f %.3f\n", w / s + 0.5, w * h, c / (w * h) }')
        printf "%-16s %7s %7s %7s %7s %9s %9s\n" $cell "${capacitance[$cell,slow]}" \
            "${capacitance[$cell,typ]}" "${capacitance[$cell,fast]}" "$sites" "$area" "$density"
    done
    echo "AC and step charge differ by at most $deviation%"
    echo
} | tee "$out/decap.txt"

# ------------------------------------------------------------------------------
# Free row space
# ------------------------------------------------------------------------------
# Free row space is what filler and decap cells take. Abutting cells of
# either kind in a row make one gap. Each gap takes as many
# sg13g2_decap_8 as fit and then sg13g2_decap_4, the larger capacitance first,
# as insert_decap fills a gap.
free_space() {
    local level=$1 def=$2
    awk -v level="$level" -v site="$site" -v f1="${width[sg13g2_fill_1]}" -v f2="${width[sg13g2_fill_2]}" \
        -v f4="${width[sg13g2_fill_4]}" -v f8="${width[sg13g2_fill_8]}" \
        -v d4="${width[sg13g2_decap_4]}" -v d8="${width[sg13g2_decap_8]}" '
        $1 == "UNITS" && $2 == "DISTANCE" { units = $4 }
        / sg13g2_(fill_[1248]|decap_[48]) / { seen++ }
        $1 == "-" && $3 ~ /^sg13g2_(fill_[1248]|decap_[48])$/ {
            for (i = 4; i <= NF; i++) if ($i == "(") break
            if (i + 2 > NF || $(i + 1) !~ /^[0-9]+$/ || $(i + 2) !~ /^[0-9]+$/) { bad++; next }
            master = $3
            span = master == "sg13g2_fill_1" ? f1 : master == "sg13g2_fill_2" ? f2 : master == "sg13g2_fill_4" ? f4 : \
                   master == "sg13g2_fill_8" ? f8 : master == "sg13g2_decap_4" ? d4 : d8
            if (master == "sg13g2_decap_4") placed4++
            if (master == "sg13g2_decap_8") placed8++
            print $(i + 2), $(i + 1), int(span / site + 0.5) > "/dev/stderr"
            parsed++
        }
        END {
            if (!units || !parsed || parsed != seen || bad) {
                printf "UNPARSED %s units %s fillers %d of %d lines\n", level, units, parsed, seen
                exit 1
            }
            print "UNITS", units
            print "PLACED", placed8 + 0, placed4 + 0
        }' "$def" 2> "$out/fill_$level.txt" > "$out/fill_$level.units" \
        || fail "$level: $(cat "$out/fill_$level.units")"
    local units
    units=$(awk '$1 == "UNITS" { print $2 }' "$out/fill_$level.units")

    sort -k1,1n -k2,2n "$out/fill_$level.txt" | awk -v level="$level" -v units="$units" -v site="$site" \
        -v height="${height[sg13g2_fill_1]}" -v c8="${capacitance[sg13g2_decap_8,typ]}" \
        -v c4="${capacitance[sg13g2_decap_4,typ]}" -v w8="${width[sg13g2_decap_8]}" -v w4="${width[sg13g2_decap_4]}" '
        function close_gap() {
            if (!length_sites) return
            gaps++
            if (length_sites < s4) short += length_sites
            eight = int(length_sites / s8)
            four = int((length_sites - eight * s8) / s4)
            count8 += eight
            count4 += four
            left += length_sites - eight * s8 - four * s4
            length_sites = 0
        }
        BEGIN { step = int(site * units + 0.5); s8 = int(w8 / site + 0.5); s4 = int(w4 / site + 0.5) }
        {
            if ($1 != row || $2 != next_x) close_gap()
            row = $1
            next_x = $2 + $3 * step
            length_sites += $3
            total += $3
        }
        END {
            close_gap()
            printf "%-10s %8d %10.0f %6d %8d %8d %8d %8d %9.1f\n", level, total, total * site * height,
                gaps, short, left, count8, count4, (count8 * c8 + count4 * c4) / 1000
        }'
    awk -v level="$level" -v c8="${capacitance[sg13g2_decap_8,typ]}" -v c4="${capacitance[sg13g2_decap_4,typ]}" \
        '$1 == "PLACED" { printf "%-10s placed  %8d %8d %9.1f\n", level, $2, $3, ($2 * c8 + $3 * c4) / 1000 }' \
        "$out/fill_$level.units" >> "$out/placed.txt"
}

{
    echo "Free row space (filler and decap sites) and the decap that it takes at typ"
    printf "%-10s %8s %10s %6s %8s %8s %8s %8s %9s\n" level sites area_um2 gaps short left decap_8 decap_4 cap_pF
    free_space acq_slice "$slice_def"
    free_space acq_top "$top_def"
} | tee -a "$out/decap.txt"

{
    echo
    echo "Decap cells in the layouts (decap_8, decap_4, pF at typ)"
    cat "$out/placed.txt"
} | tee -a "$out/decap.txt"

grep -q "^acq_slice " "$out/decap.txt" && grep -q "^acq_top " "$out/decap.txt" || fail "free space table incomplete"

# ------------------------------------------------------------------------------
# Power split and need
# ------------------------------------------------------------------------------
# The standard cells' dynamic power sets the need. Macros draw their cycle
# charge from their own arrays first and leakage draws none, so both are
# shown apart and on a second basis only. The top's run counts its slices as
# macros at the slice's power, which is taken off to leave the top alone.
python3 - "$slice_run" "$top_run" "$out/placed.txt" "$nominal_supply" "$frequency" "$droop" > "$out/need.txt" << 'EOF' \
    || fail "$(tail -n 1 "$out/need.txt")"
import csv
import json
import math
import re
import sys

slice_run, top_run, placed_path = sys.argv[1:4]
supply, frequency, droop = (float(value) for value in sys.argv[4:7])


def stop(message):
    print(f"UNPARSED {message}")
    sys.exit(1)


def run_power(run):
    path = f"{run}/report.json"
    try:
        report = json.load(open(path))
        total = float(report["figures"]["power_mw"])
        macros = float(report["figures"]["macro_power_mw"])
        notes = " ".join(report["checks"]["power"].get("notes", []))
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"{path}: {error!r}")
    path = f"{run}/power/instances.tsv"
    cells = leakage = 0.0
    counts = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                internal, switching, leak = (float(value) for value in row[2:5])
            except (ValueError, IndexError):
                stop(f"{path} line {number}: {row}")
            if not all(math.isfinite(value) for value in (internal, switching, leak)):
                stop(f"{path} line {number}: {row}")
            counts[row[1]] = counts.get(row[1], 0) + 1
            if row[1].startswith("sg13g2_"):
                cells += (internal + switching) * 1e3
                leakage += leak * 1e3
    if not cells:
        stop(f"{path}: no standard cell")
    return total, macros, cells, leakage, counts, notes


slice_total, slice_macros, slice_cells, slice_leakage, _, _ = run_power(slice_run)
top_total, top_macros, top_cells, top_leakage, top_counts, top_notes = run_power(top_run)
slices = top_counts.get("acq_slice", 0)
if not slices:
    stop(f"{top_run}: no acq_slice instance in the power table")
counted = re.search(r"each acq_slice counts with the ([0-9.]+) mW", top_notes)
if not counted or abs(float(counted.group(1)) - slice_total) > 0.006:
    stop(f"{top_run}: the top's run does not count the slice at the {slice_run} run's {slice_total:.3f} mW")
top_total -= slices * slice_total
top_macros -= slices * slice_total
levels = {
    "acq_slice": [slice_cells, slice_leakage, slice_macros, slice_total],
    "acq_top": [top_cells, top_leakage, top_macros, top_total],
}
for level, (cells, leakage, macros, total) in levels.items():
    if top_macros < 0 or abs(cells + leakage + macros - total) > 0.001 * total:
        stop(f"{level}: cells {cells:.4f} + leakage {leakage:.4f} + macros {macros:.4f} mW"
             f" is not the run's {total:.4f} mW; the runs disagree")
levels["die"] = [slices * slice + top for slice, top in zip(levels["acq_slice"], levels["acq_top"])]

placed = {}
for line in open(placed_path):
    fields = line.split()
    if len(fields) == 5 and fields[1] == "placed":
        placed[fields[0]] = float(fields[4])
if set(placed) != {"acq_slice", "acq_top"}:
    stop(f"{placed_path}: placed capacitance incomplete")
placed["die"] = slices * placed["acq_slice"] + placed["acq_top"]


def need_nf(power_mw):
    return power_mw * 1e-3 / (supply * frequency) / droop * 1e9


print(f"Power at the workload (mW) from {slice_run} and {top_run}, {slices} slices")
print(f"Need for {droop * 1e3:.0f} mV of droop at {supply} V and {frequency / 1e6:.0f} MHz,"
      " on the cells' dynamic power and on the whole power")
print(f"{'level':10s} {'cells':>8s} {'leakage':>8s} {'macros':>8s} {'total':>8s} {'Csw_pF':>8s}"
      f" {'Q_pC':>8s} {'need_nF':>8s} {'whole_nF':>8s}")
for level, (cells, leakage, macros, total) in levels.items():
    print(f"{level:10s} {cells:8.3f} {leakage:8.4f} {macros:8.3f} {total:8.3f}"
          f" {cells * 1e-3 / (supply ** 2 * frequency) * 1e12:8.1f}"
          f" {cells * 1e-3 / (supply * frequency) * 1e12:8.1f} {need_nf(cells):8.3f} {need_nf(total):8.3f}")
print()
print("Placed decap capacitance (pF at typ) and its share of the need")
print(f"{'level':10s} {'placed':>9s} {'of_cells':>9s} {'of_whole':>9s}")
for level, (cells, leakage, macros, total) in levels.items():
    print(f"{level:10s} {placed[level]:9.1f} {placed[level] / need_nf(cells) / 10:8.1f}%"
          f" {placed[level] / need_nf(total) / 10:8.1f}%")
EOF
{
    echo
    cat "$out/need.txt"
} | tee -a "$out/decap.txt"

echo "decap_capacitance: PASS, results in $out/decap.txt"
