#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mask_diff.py : masks that an ECO changed, by GDS XOR
# ------------------------------------------------------------------------------
"""Compares a level's GDS after an ECO with the released one, layer by layer,
and fails when a layer outside --allowed changed, when any cell placement
changed, or when nothing changed at all. Cell layouts are read from the same
library and block views in both, so only the top cell's wires and vias are
compared."""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's routing layers; every datatype is compared
LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
    "TopVia2": 133, "TopMetal2": 134,
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def placed_cells(layout):
    """Placements of every cell that is not a via, by cell name, with its transformation."""
    top = layout.top_cell()
    placements = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if is_via(layout, instance.cell_index):
            continue
        placements.append((name, str(instance.dcplx_trans)))
    return sorted(placements)


def is_via(layout, index):
    name = layout.cell(index).name
    return name.startswith("VIA") or name.startswith("via") or "_VIA" in name or name.startswith("Via")


def via_placements(layout):
    """Via cell placements of the top cell, by via name and transformation."""
    vias = set()
    for instance in layout.top_cell().each_inst():
        if is_via(layout, instance.cell_index):
            vias.add((layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                      instance.na, instance.nb, str(instance.a), str(instance.b)))
    return vias


def via_shapes(layout, placements, index):
    """Shapes of the given via placements on one layer."""
    region = db.Region()
    for name, trans, na, nb, a, b in placements:
        if na > 1 or nb > 1:
            raise SystemExit("mask-diff: via arrays are not handled (%s)" % name)
        cell = layout.cell_by_name(name)
        shapes = db.Region(layout.cell(cell).begin_shapes_rec(index))
        region += shapes.transformed(db.ICplxTrans.from_s(trans))
    return region


def own_shapes(layout, index):
    """The top cell's own shapes on one layer, as a set of polygons."""
    if index is None:
        return set()
    return set(str(shape.polygon) for shape in layout.top_cell().shapes(index).each() if shape.polygon)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--allowed", required=True, help="comma-separated layer names")
    args = parser.parse_args()
    allowed = [name for name in args.allowed.split(",") if name]
    unknown = [name for name in allowed if name not in LAYERS]
    if unknown:
        print("mask-diff: unknown layer " + ", ".join(unknown))
        return 1

    base = load(args.base)
    changed = load(args.changed)
    failed = False

    base_cells = placed_cells(base)
    changed_cells = placed_cells(changed)
    if base_cells != changed_cells:
        before = set(base_cells)
        after = set(changed_cells)
        for item in sorted(before - after)[:10]:
            print("mask-diff: FAIL, cell gone or moved: %s %s" % item)
        for item in sorted(after - before)[:10]:
            print("mask-diff: FAIL, cell new or moved: %s %s" % item)
        failed = True
    else:
        print("mask-diff: %d cell placements equal" % len(base_cells))

    datatypes = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            datatypes.setdefault(info.layer, set()).add(info.datatype)

    base_vias = via_placements(base)
    changed_vias = via_placements(changed)
    vias_gone = base_vias - changed_vias
    vias_new = changed_vias - base_vias
    print("mask-diff: %d via placements gone, %d new" % (len(vias_gone), len(vias_new)))

    touched = []
    for name, layer in LAYERS.items():
        for datatype in sorted(datatypes.get(layer, ())):
            kind = "%d/%d" % (layer, datatype)
            base_index = base.find_layer(layer, datatype)
            changed_index = changed.find_layer(layer, datatype)
            shapes_gone = own_shapes(base, base_index) - own_shapes(changed, changed_index)
            shapes_new = own_shapes(changed, changed_index) - own_shapes(base, base_index)
            gone = db.Region([db.Polygon.from_s(text) for text in shapes_gone])
            new = db.Region([db.Polygon.from_s(text) for text in shapes_new])
            if base_index is not None:
                gone += via_shapes(base, vias_gone, base_index)
            if changed_index is not None:
                new += via_shapes(changed, vias_new, changed_index)
            # A shape that only moved between a wire and a via is no change.
            gone, new = gone - new, new - gone
            if gone.is_empty() and new.is_empty():
                continue
            area = (gone.area() + new.area()) * base.dbu * base.dbu
            print("mask-diff: %-9s %-7s %4d shapes gone, %4d new, %.3f um2" % (
                name, kind, gone.merged().count(), new.merged().count(), area))
            if name not in touched:
                touched.append(name)
            if name not in allowed:
                print("mask-diff: FAIL, %s changed and is not among %s" % (name, ", ".join(allowed)))
                failed = True

    if not touched:
        print("mask-diff: FAIL, no layer changed")
        failed = True
    print("mask-diff: layers changed: " + (", ".join(touched) if touched else "none"))
    print("mask-diff: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
