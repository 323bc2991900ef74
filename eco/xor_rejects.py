#!/usr/bin/env python3
"""Two bad copies of a good A1 layout, each changed below M2, and a good one
with a via landed inside a pin."""
import argparse
import os
import sys

import klayout.db as db

from xor import CheckError, deck_layers, read_layout

SITE_WIDTH = 0.054
RECTANGLE = (0.018, 0.072)
# via landing and cut sizes as in A1's own new vias
LANDING = (0.018, 0.022)
CUT = (0.018, 0.018)
SUPPLIES = ("VDD", "VSS")


def lowest_instance(layout, top, cell_name):
    # the lowest, then leftmost, so that every run takes the same one
    cell = layout.cell(cell_name)
    if cell is None:
        raise CheckError(f"no cell {cell_name} in the layout")
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        raise CheckError(f"no instance of {cell_name} in {top.name}")
    return cell, min(instances, key=lambda item: (item.bbox().bottom, item.bbox().left))


def moved_cell(layout, top, cell_name):
    cell, instance = lowest_instance(layout, top, cell_name)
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


def landing_in_pin(layout, cell, m1):
    """A landing box inside one signal pin's M1 shape, nearest its label."""
    # Pin labels sit on datatype 251 of the metal, as in the kit's asap7.lyp.
    metal = layout.find_layer(*m1)
    label = layout.find_layer(m1[0], 251)
    if metal is None or label is None:
        raise CheckError(f"no M1 shapes or pin labels in {cell.name}")
    shapes = db.Region(cell.shapes(metal))
    width = round(LANDING[0] / layout.dbu)
    height = round(LANDING[1] / layout.dbu)
    pins = sorted((shape.text.string, shape.text.trans.disp) for shape in cell.shapes(label).each()
                  if shape.is_text() and shape.text.string not in SUPPLIES)
    for name, point in pins:
        pin = [polygon for polygon in shapes.each_merged() if polygon.inside(db.Point(point.x, point.y))]
        if not pin:
            continue
        pin = db.Region(pin[0])
        offsets = sorted(((dx, dy) for dx in range(-200, 201, 4) for dy in range(-200, 201, 4)),
                         key=lambda offset: offset[0] ** 2 + offset[1] ** 2)
        for dx, dy in offsets:
            box = db.Box(point.x + dx - width // 2, point.y + dy - height // 2,
                         point.x + dx + width // 2, point.y + dy + height // 2)
            if (db.Region(box) - pin).is_empty():
                return name, box
    raise CheckError(f"no signal pin of {cell.name} holds a via landing")


def via_in_pin(layout, top, cell_name, layers):
    cell, instance = lowest_instance(layout, top, cell_name)
    pin, landing = landing_in_pin(layout, cell, layers["m1"])
    landing = landing.transformed(instance.cell_inst.trans)
    centre = landing.center()
    cut = db.Box(centre.x - round(CUT[0] / layout.dbu) // 2, centre.y - round(CUT[1] / layout.dbu) // 2,
                 centre.x + round(CUT[0] / layout.dbu) // 2, centre.y + round(CUT[1] / layout.dbu) // 2)
    wire = db.Box(centre.x - 3 * cut.width() // 2, cut.bottom, centre.x + 3 * cut.width() // 2, cut.top)
    top.shapes(layout.layer(*layers["m1"])).insert(landing)
    top.shapes(layout.layer(*layers["v1"])).insert(cut)
    top.shapes(layout.layer(*layers["m2"])).insert(wire)
    position = landing.to_dtype(layout.dbu)
    return f"V1 with M1 landing ({position.left:.3f}, {position.bottom:.3f}; {position.right:.3f}, {position.top:.3f}) um on pin {pin} of {cell_name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="good A1 layout (GDS)")
    parser.add_argument("folder", help="folder for moved_spare.gds, extra_m1.gds and via_in_pin.gds")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck, for the layer numbers")
    parser.add_argument("--spare", required=True, help="cell name of the spare gate that is moved and given a via")
    args = parser.parse_args()

    try:
        layers = deck_layers(args.deck)
        m1 = layers["m1"]
        os.makedirs(args.folder, exist_ok=True)

        layout, top = read_layout(args.good, "A1")
        change = moved_cell(layout, top, args.spare)
        layout.write(os.path.join(args.folder, "moved_spare.gds"))
        print(f"reject moved_spare: {change}")

        layout, top = read_layout(args.good, "A1")
        change = extra_rectangle(layout, top, m1)
        layout.write(os.path.join(args.folder, "extra_m1.gds"))
        print(f"reject extra_m1: {change}")

        layout, top = read_layout(args.good, "A1")
        change = via_in_pin(layout, top, args.spare, layers)
        layout.write(os.path.join(args.folder, "via_in_pin.gds"))
        print(f"accept via_in_pin: {change}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
