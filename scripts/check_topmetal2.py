#!/usr/bin/env python3
# Usage: check_topmetal2.py GDS [TOP]   or   check_topmetal2.py --selftest
import argparse
import os
import sys
import tempfile

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_topmetal2: the klayout Python module is missing (run it with $PYTHON_EXE)")

# IHP SG13G2 layer table: GDS layer 134 is TopMetal2 in every datatype
# (drawing 0, label 1, pin 2, net 3, boundary 4, filler 22, text 25 and the rest)
TOPMETAL2 = 134
ALWAYS_LISTED = [(TOPMETAL2, 0), (TOPMETAL2, 1), (TOPMETAL2, 2), (TOPMETAL2, 25)]
METAL1 = (8, 0)


def count_shapes(cell, layer_index):
    count = 0
    shapes = cell.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def check(gds, top):
    if not os.path.isfile(gds):
        print(f"check_topmetal2: missing {gds}", file=sys.stderr)
        return 2

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"check_topmetal2: cannot read {gds}: {error}", file=sys.stderr)
        return 2
    if not layout.has_cell(top):
        print(f"check_topmetal2: no cell {top} in {gds}", file=sys.stderr)
        return 2
    cell = layout.cell(top)

    # flattened counts, with instance arrays expanded
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer == TOPMETAL2:
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + count_shapes(cell, layer_index)
    for key in ALWAYS_LISTED:
        counts.setdefault(key, 0)

    box = cell.dbbox()
    print(f"check_topmetal2: {gds} cell {top}, {layout.layers()} layers, extent {box}")
    for (layer, datatype), number in sorted(counts.items()):
        print(f"  TopMetal2 {layer}/{datatype}: {number}")

    # An empty cell would pass for the wrong reason.
    if box.empty():
        print(f"check_topmetal2: FAIL, cell {top} holds no shapes")
        return 1
    found = sum(counts.values())
    if found:
        print(f"check_topmetal2: FAIL, {found} shapes on TopMetal2")
        return 1
    print("check_topmetal2: PASS")
    return 0


def write_sample(path, with_topmetal2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mstx")
    child = layout.create_cell("sample_child")
    top.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 10000, 10000))
    child.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 1000, 1000))
    if with_topmetal2:
        child.shapes(layout.layer(TOPMETAL2, 0)).insert(db.Box(0, 0, 2000, 2000))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Vector(4000, 4000))))
    layout.write(path)


def selftest():
    # A TopMetal2 box one level down must be found through the hierarchy.
    with tempfile.TemporaryDirectory() as folder:
        clean = os.path.join(folder, "clean.gds")
        bad = os.path.join(folder, "topmetal2.gds")
        write_sample(clean, False)
        write_sample(bad, True)
        clean_status = check(clean, "mstx")
        bad_status = check(bad, "mstx")
    if clean_status == 0 and bad_status == 1:
        print("check_topmetal2 selftest: clean sample passed, TopMetal2 sample failed as expected")
        return 0
    print(f"check_topmetal2 selftest: exit status {clean_status} clean and {bad_status} with TopMetal2,"
          " expected 0 and 1", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Fail if the top cell of a GDS has any TopMetal2 shape.")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("top", nargs="?", default="mstx")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.gds:
        parser.error("a GDS file is needed")
    return check(args.gds, args.top)


if __name__ == "__main__":
    sys.exit(main())
