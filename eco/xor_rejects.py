#!/usr/bin/env python3
"""Two bad copies of a good A1 layout, each changed below M2."""
import argparse
import os
import sys

import klayout.db as db

from xor import CheckError, deck_layers, read_layout

SITE_WIDTH = 0.054
RECTANGLE = (0.018, 0.072)


def moved_cell(layout, top, cell_name):
    # Take the lowest, then leftmost, instance so that every run moves the same one.
    cell = layout.cell(cell_name)
    if cell is None:
        raise CheckError(f"no cell {cell_name} in the layout")
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        raise CheckError(f"no instance of {cell_name} in {top.name}")
    instance = min(instances, key=lambda item: (item.bbox().bottom, item.bbox().left))
    step = SITE_WIDTH / layout.dbu
    if abs(step - round(step)) > 1e-6:
        raise CheckError(f"a site of {SITE_WIDTH} um is not a whole number of database units")
    before = instance.bbox().to_dtype(layout.dbu)
    instance.transform(db.Trans(round(step), 0))
    return f"{cell_name} at ({before.left:.3f}, {before.bottom:.3f}) um moved {SITE_WIDTH} um to the right"


def extra_rectangle(layout, top, m1):
    # Start at the middle of the layout and step right until the rectangle and
    # 0.1 um around it are clear of M1, so it adds area of its own.
    index = layout.find_layer(*m1)
    if index is None:
        raise CheckError(f"no M1 layer {m1[0]}/{m1[1]} in the layout")
    extent = top.dbbox()
    width, height = RECTANGLE
    x = extent.center().x
    y = extent.center().y
    for _ in range(400):
        box = db.DBox(x, y, x + width, y + height)
        probe = box.enlarged(0.1, 0.1)
        if top.begin_shapes_rec_touching(index, probe).at_end():
            top.shapes(index).insert(box)
            return f"M1 rectangle {width} x {height} um added at ({x:.3f}, {y:.3f}) um"
        x += 0.5
        if x + width > extent.right:
            break
    raise CheckError("no place clear of M1 found for the extra rectangle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="good A1 layout (GDS)")
    parser.add_argument("folder", help="folder for moved_spare.gds and extra_m1.gds")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck, for the layer numbers")
    parser.add_argument("--spare", required=True, help="cell name of the spare gate to move")
    args = parser.parse_args()

    try:
        m1 = deck_layers(args.deck)["m1"]
        os.makedirs(args.folder, exist_ok=True)

        layout, top = read_layout(args.good, "A1")
        change = moved_cell(layout, top, args.spare)
        layout.write(os.path.join(args.folder, "moved_spare.gds"))
        print(f"reject moved_spare: {change}")

        layout, top = read_layout(args.good, "A1")
        change = extra_rectangle(layout, top, m1)
        layout.write(os.path.join(args.folder, "extra_m1.gds"))
        print(f"reject extra_m1: {change}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
