#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_source.py : patched copy of the sources for a functional ECO
# ------------------------------------------------------------------------------
"""Copies the RTL, model, testbench, cases and design descriptions into an
ECO folder, applies the ECO's patches there, and points the copied design
descriptions at the patched files. The frozen files stay as they are."""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "tests", "design.json", "designs"]


def rebase(path, out):
    """A project path inside the copy, for files that the copy holds."""
    top = path.split("/", 1)[0]
    if top in COPIED and os.path.exists(os.path.join(out, path)):
        return os.path.join(out, path)
    return path


def rewrite(description, out):
    with open(description) as handle:
        design = json.load(handle)
    design["files"] = [rebase(path, out) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [rebase(path, out) for path in bench["files"]]
    bench["data"] = [rebase(path, out) for path in bench.get("data", [])]
    # The testbench reads its cases from the copy.
    cases = os.path.join(out, "tests", "cases")
    bench["plusargs"] = [f"{run} +cases={cases}" if "+case=" in run else run for run in bench["plusargs"]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = rebase(design[key], out)
    with open(description, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(args.out, item))
        else:
            shutil.copy(item, os.path.join(args.out, item))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"eco_source: FAIL, {patch} does not apply")
            return 1
        print(f"eco_source: {patch} applied")

    rewrite(os.path.join(args.out, "design.json"), args.out)
    for name in sorted(os.listdir(os.path.join(args.out, "designs"))):
        rewrite(os.path.join(args.out, "designs", name), args.out)
    print(f"eco_source: PASS, sources in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
