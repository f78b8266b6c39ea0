#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

POLY = (66, 20)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)
MET1_LABEL = (68, 5)
MET2 = (69, 20)
VIA4 = (71, 44)
MET5 = (72, 20)

# REFERENCE
# Boxes (x1, y1, x2, y2) and labels (string, x, y) in um. The cell is placed
# twice, and the wires and upper metals are drawn in the top cell.
CELL = {
    POLY: [(0.5, 0.2, 0.65, 2.5)],
    LI1: [(0.1, 0.1, 0.3, 2.6), (0.8, 0.3, 1.0, 2.4)],
    LI1_LABEL: [("A", 0.2, 1.0), ("Y", 0.9, 1.0)],
}
TOP = {
    MCON: [(0.12, 1.9, 0.29, 2.07)],
    MET1: [(0.0, 1.8, 6.0, 2.1)],
    MET1_LABEL: [("net1", 3.0, 1.95)],
    MET2: [(2.0, 0.0, 2.14, 4.0), (3.0, 0.0, 3.14, 4.0)],
    VIA4: [(10.0, 10.0, 10.8, 10.8)],
    MET5: [(8.0, 8.0, 20.0, 11.6)],
}
PLACEMENTS = [(0.0, 0.0), (5.0, 0.0)]

# VARIANTS
# Each replaces every shape of one layer in the cell or in the top cell.
CASES = {
    "poly_moved": ("cell", POLY, [(0.55, 0.2, 0.7, 2.5)]),
    "met2_changed": ("top", MET2, [(2.0, 0.0, 2.14, 4.0), (3.0, 0.0, 3.14, 3.2)]),
    "li1_split": ("cell", LI1, [(0.1, 0.1, 0.3, 1.5), (0.1, 1.2, 0.3, 2.6), (0.8, 0.3, 1.0, 2.4)]),
    "mcon_added": ("top", MCON, [(0.12, 1.9, 0.29, 2.07), (0.82, 0.5, 0.99, 0.67)]),
    "met5_changed": ("top", MET5, [(8.0, 8.0, 20.0, 12.0)]),
    "li1_grown": ("cell", LI1, [(0.1, 0.1, 0.3, 2.6), (0.8, 0.3, 1.05, 2.4)]),
    "li1_label_renamed": ("cell", LI1_LABEL, [("A", 0.2, 1.0), ("Z", 0.9, 1.0)]),
    "met1_label_moved": ("top", MET1_LABEL, [("net1", 4.0, 1.95)]),
    "via4_removed": ("top", VIA4, []),
}


def write(path, cell_shapes, top_shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("masks_top")
    cell = layout.create_cell("masks_cell")
    for target, shapes in ((cell, cell_shapes), (top, top_shapes)):
        for (layer, datatype), items in shapes.items():
            if not items:
                continue
            index = layout.layer(layer, datatype)
            for item in items:
                if isinstance(item[0], str):
                    target.shapes(index).insert(db.DText(item[0], db.DTrans(item[1], item[2])))
                else:
                    target.shapes(index).insert(db.DBox(*item))
    for x, y in PLACEMENTS:
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the GDS files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    write(os.path.join(args.out, "reference.gds"), CELL, TOP)
    for name, (group, key, items) in CASES.items():
        cell, top = dict(CELL), dict(TOP)
        (cell if group == "cell" else top)[key] = items
        write(os.path.join(args.out, f"{name}.gds"), cell, top)

    # FILES THAT CANNOT BE COMPARED
    db.Layout().write(os.path.join(args.out, "no_top.gds"))
    with open(os.path.join(args.out, "garbage.gds"), "wb") as stream:
        stream.write(b"\x00\x06\x00\x02\x00\x03 not a stream file")
    missing = os.path.join(args.out, "missing.gds")
    if os.path.exists(missing):
        os.remove(missing)
    print(f"{len(CASES) + 3} GDS files in {args.out}")


if __name__ == "__main__":
    main()
