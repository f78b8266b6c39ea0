#!/usr/bin/env python3
import argparse
import concurrent.futures
import multiprocessing
import sys
import time

import klayout.db as db

# SKY130 LAYER NAMES
NAMES = {
    (22, 21): "cfom.maskAdd",
    (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop",
    (33, 43): "cp1m.maskAdd",
    (64, 5): "nwell.label",
    (64, 16): "nwell.pin",
    (64, 18): "dnwell",
    (64, 20): "nwell",
    (64, 44): "pwell",
    (64, 59): "pwell.label",
    (65, 5): "tap.label",
    (65, 20): "diff",
    (65, 44): "tap",
    (66, 5): "poly.label",
    (66, 15): "poly.short",
    (66, 20): "poly",
    (66, 44): "licon1",
    (66, 83): "poly.model",
    (67, 5): "li1.label",
    (67, 16): "li1.pin",
    (67, 20): "li1",
    (67, 44): "mcon",
    (68, 5): "met1.label",
    (68, 16): "met1.pin",
    (68, 20): "met1",
    (68, 44): "via",
    (69, 5): "met2.label",
    (69, 16): "met2.pin",
    (69, 20): "met2",
    (69, 44): "via2",
    (70, 5): "met3.label",
    (70, 16): "met3.pin",
    (70, 20): "met3",
    (70, 44): "via3",
    (71, 5): "met4.label",
    (71, 16): "met4.pin",
    (71, 20): "met4",
    (71, 44): "via4",
    (72, 5): "met5.label",
    (72, 16): "met5.pin",
    (72, 20): "met5",
    (78, 44): "hvtp",
    (81, 2): "areaid.core",
    (81, 4): "areaid.standardc",
    (81, 23): "areaid.diode",
    (83, 44): "text",
    (93, 44): "nsdm",
    (94, 20): "psdm",
    (95, 20): "npc",
    (122, 16): "pwell.pin",
    (235, 0): "boundary",
    (235, 4): "prBoundary",
    (236, 0): "boundary",
}

# The masks that a metal-only revision may change: mcon, then met1 to met3
# with their vias, pins and labels, then met4 without via4. Every other
# layer and datatype is fixed, including unknown datatypes on these layers.
ROUTING = {(67, 44), (71, 20), (71, 16), (71, 5)}
ROUTING |= {(layer, datatype) for layer in (68, 69, 70) for datatype in (20, 44, 16, 5)}


class CheckError(Exception):
    pass


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = " ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{path} must have exactly one top cell, has: {names}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        texts = any(True for cell in layout.each_cell() for _ in cell.each_shape(index, db.Shapes.STexts))
        if shapes:
            layers[(info.layer, info.datatype)] = {"index": index, "shapes": shapes, "texts": texts}
    return {"path": path, "layout": layout, "top": tops[0], "layers": layers}


# LAYER COMPARISON
# The layouts are read once, before the worker processes are forked, so the
# workers share them. Each worker has its own shape store with one thread.
FILES = {}
store = None


def collect(side, key):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
    layer = FILES[side]["layers"].get(key)
    if layer is None:
        return db.Region(), db.Region()
    top = FILES[side]["top"]
    region = db.Region(top.begin_shapes_rec(layer["index"]), store)
    marks = db.Region()
    if layer["texts"]:
        marks = db.Texts(top.begin_shapes_rec(layer["index"]), store).polygons(1, "text")
    return region, marks


def samples(region, count, dbu):
    points = []
    for polygon in region.each():
        if len(points) == count:
            break
        center = polygon.bbox().center()
        points.append(f"({center.x * dbu:.3f}, {center.y * dbu:.3f})")
    return " ".join(points)


def compare_layer(key, count):
    start = time.monotonic()
    region_ref, marks_ref = collect("reference", key)
    region_new, marks_new = collect("new", key)

    # Booleans take both inputs merged, so shapes that are only cut or
    # overlapped differently give no difference.
    if region_ref.is_empty() or region_new.is_empty():
        xor = region_ref + region_new
    else:
        xor = region_ref ^ region_new

    # Each label becomes a 2 nm square that carries its string, and only
    # squares with equal strings cancel. Orientation, size and font are
    # not compared.
    constraint = db.Region.SamePropertiesConstraint
    if marks_ref.is_empty() or marks_new.is_empty():
        labels = marks_ref + marks_new
    else:
        labels = marks_ref.not_(marks_new, constraint) + marks_new.not_(marks_ref, constraint)

    dbu = FILES["reference"]["layout"].dbu
    return {
        "key": key,
        "area": xor.area() * dbu * dbu,
        "labels": labels.count(),
        "where": samples(xor if not xor.is_empty() else labels, count, dbu),
        "seconds": time.monotonic() - start,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the earlier revision")
    parser.add_argument("new", help="GDS of the revision under check")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one thread each")
    parser.add_argument("--samples", type=int, default=3, help="locations listed for each changed layer")
    args = parser.parse_args()

    start = time.monotonic()
    FILES["reference"] = read_layout(args.reference)
    FILES["new"] = read_layout(args.new)
    for side in ("reference", "new"):
        file = FILES[side]
        print(f"{side:<11}{file['path']}  top {file['top'].name}  {len(file['layers'])} layers")
    if abs(FILES["reference"]["layout"].dbu - FILES["new"]["layout"].dbu) > 1e-12:
        raise CheckError("the database units differ")
    if FILES["reference"]["top"].name != FILES["new"]["top"].name:
        print("note: the top cells differ in name")
    layers_ref = FILES["reference"]["layers"]
    layers_new = FILES["new"]["layers"]
    read_seconds = time.monotonic() - start

    # COMPARE EVERY LAYER
    keys = sorted(set(layers_ref) | set(layers_new))
    shapes = {key: sum(file["layers"][key]["shapes"] for file in FILES.values() if key in file["layers"]) for key in keys}
    results = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(args.jobs, mp_context=context) as pool:
        futures = [pool.submit(compare_layer, key, args.samples) for key in sorted(keys, key=lambda key: -shapes[key])]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results[result["key"]] = result

    changes = []
    for key in keys:
        result = results[key]
        if key not in layers_new:
            result["presence"] = "reference only"
        elif key not in layers_ref:
            result["presence"] = "new only"
        else:
            result["presence"] = "both"
        if result["area"] or result["labels"] or result["presence"] != "both":
            changes.append(result)
    slowest = max(results.values(), key=lambda result: result["seconds"])

    # SUMMARY
    print()
    print(f"{len(keys)} layers compared, {len(changes)} differ")
    print(f"{time.monotonic() - start:.1f} s in all, {read_seconds:.1f} s to read, {args.jobs} jobs, "
          f"slowest layer {layer_name(slowest['key'])} {slowest['seconds']:.1f} s")
    if changes:
        print()
        print(f"{'layer':<8}{'name':<18}{'xor area (um2)':>18}{'labels':>9}  {'in':<16}class")
        for change in changes:
            layer = layer_name(change["key"])
            name = NAMES.get(change["key"], "")
            kind = "routing" if change["key"] in ROUTING else "fixed"
            print(f"{layer:<8}{name:<18}{change['area']:>18.6f}{change['labels']:>9}  {change['presence']:<16}{kind}")
        print()
        print("sample locations (um)")
        for change in changes:
            print(f"{layer_name(change['key']):<8}{change['where']}")

    print()
    fixed = [change for change in changes if change["key"] not in ROUTING]
    for change in fixed:
        name = NAMES.get(change["key"], "") or "unnamed"
        print(f"FAIL  {layer_name(change['key'])} {name}: xor area {change['area']:.6f} um2, {change['labels']} labels unmatched, "
              f"in {change['presence']}")
    routing = len(changes) - len(fixed)
    if fixed:
        print(f"FAIL  masks: {len(fixed)} fixed and {routing} routing layers differ")
        return 1
    print(f"PASS  masks: 0 fixed and {routing} routing layers differ")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  run: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL  run: {type(error).__name__}: {error}")
        sys.exit(2)
