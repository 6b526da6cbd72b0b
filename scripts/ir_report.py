#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_report.py : hand-off report of drop, taps and electromigration
# ------------------------------------------------------------------------------

import argparse
import csv
import hashlib
import io
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em

NETS = ("VDD", "VSS")

# Supply taps on TopMetal2 by level, for each net: west and east edges
TAPS = {"acq_top": {"west": 3, "east": 3}}

# The current table holds magnitudes only, so a tap's current is the sum over
# the segments that leave its shape. A current that passed through a tap would
# count twice, and the taps of the net would then exceed the current drawn by
# more than this share.
TAP_BALANCE = 0.02


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_run_report(run):
    path = f"{run}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks or "status" not in checks[name]:
            raise Unreadable(f"{path}: no {name} check in this run")
    if "power_mw" not in report.get("figures", {}):
        raise Unreadable(f"{path}: no power_mw figure")
    return report


def check_layout(report, layout):
    """The run must be of the layout that is handed off."""
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        raise Unreadable(f"the run records no hash of {layout}")
    try:
        with open(layout, "rb") as handle:
            current = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Unreadable(str(error))
    if current != recorded:
        raise Unreadable(f"the run is of an earlier {layout}; run its power,ir check again")


def read_limit(level):
    path = f"signoff/{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: no ir_drop_pct limit ({error})")


def read_supply(run, net):
    path = f"{run}/ir/{net}.log"
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.MULTILINE)
    if not found:
        raise Unreadable(f"{path}: no supply voltage line")
    return float(found.group(1))


def worst_drop(run, net, supply):
    """(drop in V, row) of the pin furthest from its supply."""
    path = f"{run}/ir/{net}.voltage.csv"
    worst = None
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[:3] != ["Instance", "Terminal", "Layer"] or "Voltage" not in header[5]:
                raise Unreadable(f"{path}: not a pin voltage table (header {header})")
            for row in reader:
                if len(row) < 6:
                    raise Unreadable(f"{path}: short row {row}")
                drop = abs(supply - float(row[5]))
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if worst is None:
        raise Unreadable(f"{path}: no pin")
    return worst


def tap_currents(run, net, boxes, die_width):
    """Current in mA out of each tap: the sum over the segments that leave its TopMetal2 shape."""
    taps = [[box, 0.0, 0] for box in boxes]
    path = f"{run}/ir/{net}.current.csv"

    def inside(layer, point, box):
        return layer == box[0] and box[1] - 0.01 <= point[0] <= box[3] + 0.01 and box[2] - 0.01 <= point[1] <= box[4] + 0.01

    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader, None)
            for row in reader:
                a = (float(row[1]), float(row[2]))
                b = (float(row[4]), float(row[5]))
                for tap in taps:
                    if inside(row[0], a, tap[0]) != inside(row[3], b, tap[0]):
                        tap[1] += abs(float(row[6])) * 1000.0
                        tap[2] += 1
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    result = []
    for (layer, x1, y1, x2, y2), current_ma, segments in taps:
        if segments == 0:
            raise Unreadable(f"{path}: no segment leaves the tap at ({x1:.2f}, {y1:.2f})")
        edge = "west" if (x1 + x2) / 2 < die_width / 2 else "east"
        result.append((edge, (x1 + x2) / 2, (y1 + y2) / 2, current_ma))
    return sorted(result)


def die_width(def_path):
    try:
        with open(def_path) as handle:
            for line in handle:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    return int(found.group(3)), int(found.group(1))
    except OSError as error:
        raise Unreadable(str(error))
    raise Unreadable(f"{def_path}: no DIEAREA")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def build(level, run, def_path, out):
    failures = 0
    report = read_run_report(run)
    check_layout(report, f"build/{level}/final.def")
    limit_pct = read_limit(level)
    power_mw = report["figures"]["power_mw"]

    out.write(f"{level} : static drop and electromigration at the workload's power\n")
    out.write(f"Written by scripts/ir_report.py from the sign-off run in {run}.\n\n")
    out.write(f"Workload power      {power_mw:.3f} mW\n")
    for name in ("power", "ir"):
        check = report["checks"][name]
        out.write(f"Sign-off {name + ' check':<12}{check['status']}\n")
        for note in check.get("notes", []):
            out.write(f"  note: {note}\n")

    # Worst drop by net
    supplies = {net: read_supply(run, net) for net in NETS}
    rail = max(supplies.values())
    if rail <= 0.0:
        raise Unreadable("no net has a supply above 0 V")
    out.write(f"\nWorst static drop by net, limit {limit_pct:.1f}% of {rail:.2f} V\n")
    out.write(f"{'':6}{'net':<5}{'drop mV':>9}{'drop %':>9}{'x um':>11}{'y um':>11}  {'layer':<10} pin\n")
    for net in NETS:
        drop, row = worst_drop(run, net, supplies[net])
        share = 100.0 * drop / rail
        status = "PASS" if share <= limit_pct else "FAIL"
        failures += status == "FAIL"
        out.write(f"{status:<6}{net:<5}{drop * 1000.0:9.3f}{share:9.3f}{float(row[3]):11.2f}{float(row[4]):11.2f}"
                  f"  {row[2]:<10} {row[0]}/{row[1]}\n")

    # Supply taps
    results = check_em.em_results(level, run, None, def_path)
    if isinstance(results, str):
        raise Unreadable(results)
    layout = results["layout"]
    if level in TAPS:
        width, _ = die_width(def_path)
        width /= layout.units
        total_ma = power_mw / rail
        out.write(f"\nSupply taps on TopMetal2, current out of each, {total_ma:.3f} mA a net in all\n")
        out.write(f"{'':6}{'net':<5}{'edge':<6}{'x um':>10}{'y um':>10}{'current mA':>12}\n")
        for net in NETS:
            boxes = [box for box in layout.pin_boxes.get(net, []) if box[0] == "TopMetal2"]
            if any(len(box) != 5 for box in boxes):
                raise Unreadable(f"{def_path}: a {net} tap is not placed N")
            taps = tap_currents(run, net, boxes, width)
            for edge, count in TAPS[level].items():
                found = sum(1 for tap in taps if tap[0] == edge)
                if found != count:
                    raise Unreadable(f"{def_path}: {found} {net} taps on the {edge} edge, not {count}")
            for edge, x, y, current_ma in taps:
                out.write(f"{'':6}{net:<5}{edge:<6}{x:10.2f}{y:10.2f}{current_ma:12.3f}\n")
            delivered = sum(tap[3] for tap in taps)
            status = "PASS" if abs(delivered - total_ma) <= TAP_BALANCE * total_ma else "FAIL"
            failures += status == "FAIL"
            out.write(f"{status:<6}{net:<5}{'all':<6}{'':20}{delivered:12.3f}  against {total_ma:.3f} mA drawn\n")

    # Electromigration by layer and via layer
    out.write("\nElectromigration, worst segment of each layer and via array of each via layer\n")
    text = io.StringIO()
    stdout, sys.stdout = sys.stdout, text
    try:
        failures += check_em.report(level, results)
    finally:
        sys.stdout = stdout
    out.write(text.getvalue())
    return failures


def main():
    parser = argparse.ArgumentParser(description="hand-off report of a level's drop and current run")
    parser.add_argument("level", help="acq_slice or acq_top")
    parser.add_argument("--run", help="the sign-off out folder (default: build/signoff/LEVEL)")
    parser.add_argument("--def", dest="def_path", help="the routed layout (default: the run's layout/final.def)")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    run = args.run or f"build/signoff/{args.level}"
    def_path = args.def_path or f"{run}/layout/final.def"

    out = io.StringIO()
    try:
        failures = build(args.level, run, def_path, out)
    except Unreadable as error:
        print(f"ir_report: FAIL, {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(out.getvalue())
    print(out.getvalue(), end="")
    print(f"ir_report: {args.level} {'PASS' if failures == 0 else 'FAIL'}, written to {args.out}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ir_report: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
