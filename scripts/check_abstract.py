#!/usr/bin/env python3
"""The slice abstract that the top was laid out on against the routed slice."""
import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}


def lef_shapes(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro), text, re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL: no macro {macro} in {path}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"FAIL: no SIZE for {macro} in {path}")
    shapes = {name: [] for name in LAYERS}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer in shapes:
            shapes[layer].append([float(value) for value in words[1:5]])
        elif words[0] in ("POLYGON", "PATH") and layer in shapes:
            raise SystemExit(f"FAIL: {words[0]} on {layer} in {path} is not read by this check")
    return (float(size.group(1)), float(size.group(2))), shapes


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_abstract.py LEF GDS MACRO")
    lef, gds, macro = sys.argv[1:]
    size, shapes = lef_shapes(lef, macro)

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(macro)
    if cell is None:
        raise SystemExit(f"FAIL: no cell {macro} in {gds}")
    scale = 1 / layout.dbu

    failures = 0
    box = cell.bbox()
    gds_size = (box.width() * layout.dbu, box.height() * layout.dbu)
    for lef_value, gds_value in zip(size, gds_size):
        if gds_value > lef_value + 1e-3:
            print(f"FAIL: layout of {macro} is {gds_size[0]:.3f} x {gds_size[1]:.3f} um, abstract {size[0]} x {size[1]} um")
            failures += 1
            break

    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"{name}: no shapes in the layout")
            continue
        drawn = db.Region(cell.begin_shapes_rec(index))
        drawn.merge()
        covered = db.Region()
        for x0, y0, x1, y1 in shapes[name]:
            covered.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
        outside = drawn - covered
        area = outside.area() * layout.dbu * layout.dbu
        if outside.is_empty():
            print(f"{name}: every shape inside the abstract's obstructions and pins")
        else:
            worst = outside.bbox()
            print(f"FAIL: {name}: {outside.count()} shapes, {area:.3f} um2, outside the abstract, "
                  f"within {worst.left * layout.dbu:.3f} {worst.bottom * layout.dbu:.3f} "
                  f"{worst.right * layout.dbu:.3f} {worst.top * layout.dbu:.3f}")
            failures += 1
    if failures:
        print(f"FAIL: {failures} layers of {macro} reach outside {lef}")
        sys.exit(1)
    print(f"PASS: {lef} covers the layout of {macro} on M1 to M6")


main()
