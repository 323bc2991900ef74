#!/usr/bin/env python3
"""XOR of two revisions' layouts on every layer through M1."""
import argparse
import os
import re
import sys

import klayout.db as db

# layers above M1, by their names in the kit's DRC deck
ABOVE_M1 = [f"v{number}" for number in range(1, 10)] + [f"m{number}" for number in range(2, 10)] + ["pad"]
WRITE_LIMIT = 100000


class CheckError(Exception):
    pass


def deck_layers(path):
    """Layer names and numbers as the kit's DRC deck reads them."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the DRC deck {path}: {error.strerror}")
    layers = {}
    for name, layer, datatype in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", text, re.M):
        layers[name] = (int(layer), int(datatype))
    missing = [name for name in ABOVE_M1 + ["m1"] if name not in layers]
    if missing:
        raise CheckError(f"the DRC deck {path} names no layer {', '.join(missing)}")
    return layers


def read_layout(path, label):
    if not os.path.isfile(path):
        raise CheckError(f"{label} {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{label} {path}: read error: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{label} {path}: {len(tops)} top cells ({names}), one expected")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell is placed under the top cell, arrays counted out."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * instance.cell_inst.size()
    return count


def layer_contents(layout, top, store):
    """Polygons and texts of every non-empty layer, held hierarchically, and
    the layer's flat shape count in the file."""
    count = placements(layout, top)
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())
        if shapes == 0:
            continue
        key = (info.layer, info.datatype)
        if key in contents:
            raise CheckError(f"layer {key[0]}/{key[1]} is held twice in {top.name}")
        polygons = db.Region(top.begin_shapes_rec(index), store)
        texts = db.Texts(top.begin_shapes_rec(index), store)
        contents[key] = (polygons, texts, shapes)
    return contents


def text_difference(first, second):
    # A text becomes a small box carrying its string, so a moved or renamed
    # label differs as well as an added one.
    first = first.polygons(1, 1)
    second = second.polygons(1, 1)
    same = db.Region.SamePropertiesConstraint
    return first.not_(second, same) + second.not_(first, same)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0", help="A0 layout (GDS)")
    parser.add_argument("a1", help="A1 layout (GDS)")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck, for the layer numbers")
    parser.add_argument("--report", required=True, help="folder for xor.gds")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        return compare(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2


def compare(args):
    layers = deck_layers(args.deck)
    above = {layers[name][0] for name in ABOVE_M1}
    names = {number: name for name, number in layers.items()}

    a0, a0_top = read_layout(args.a0, "A0")
    a1, a1_top = read_layout(args.a1, "A1")
    print(f"xor: A0 {args.a0}, top cell {a0_top.name}, dbu {a0.dbu:g} um")
    print(f"xor: A1 {args.a1}, top cell {a1_top.name}, dbu {a1.dbu:g} um")

    # header checks
    problems = []
    if a0_top.name != a1_top.name:
        problems.append(f"top cells differ ({a0_top.name} against {a1_top.name})")
    if abs(a0.dbu - a1.dbu) > 1e-12:
        raise CheckError(f"database units differ ({a0.dbu:g} against {a1.dbu:g} um)")

    # Deep mode keeps the booleans hierarchical, which a top of 100,000 cells
    # needs to finish in minutes. The result is that of the flat, merged layout.
    store = db.DeepShapeStore()
    store.threads = args.threads
    a0_layers = layer_contents(a0, a0_top, store)
    a1_layers = layer_contents(a1, a1_top, store)
    low = sorted(key for key in set(a0_layers) | set(a1_layers) if key[0] not in above)
    skipped = sorted(key for key in set(a0_layers) | set(a1_layers) if key[0] in above)
    only_a0 = [key for key in low if key not in a1_layers]
    only_a1 = [key for key in low if key not in a0_layers]
    if only_a0:
        problems.append("layers only in A0: " + " ".join(f"{layer}/{datatype}" for layer, datatype in only_a0))
    if only_a1:
        problems.append("layers only in A1: " + " ".join(f"{layer}/{datatype}" for layer, datatype in only_a1))
    if not low:
        raise CheckError("no layer at or below M1 in either layout")
    print(f"xor: {len(low)} layers through M1, {len(skipped)} above M1 left out "
          f"({' '.join(f'{layer}/{datatype}' for layer, datatype in skipped)})")

    # XOR, layer by layer
    output = db.Layout()
    output.dbu = a0.dbu
    output_top = output.create_cell(f"{a0_top.name}_xor")
    empty = (db.Region(), db.Texts(), 0)
    area_scale = a0.dbu * a0.dbu
    differing = []
    print(f"{'layer':<8} {'name':<6} {'A0 shapes':>10} {'A1 shapes':>10} {'xor shapes':>10} {'xor area (um2)':>15}")
    for key in low:
        polygons_a0, texts_a0, shapes_a0 = a0_layers.get(key, empty)
        polygons_a1, texts_a1, shapes_a1 = a1_layers.get(key, empty)
        # Both sides are merged first, so a via landing inside a pin's own M1
        # is no difference.
        difference = polygons_a0 ^ polygons_a1
        markers = text_difference(texts_a0, texts_a1)
        count = difference.count() + markers.count()
        area = difference.area() * area_scale
        name = names.get(key, "-")
        print(f"{key[0]:>3}/{key[1]:<4} {name:<6} {shapes_a0:>10} {shapes_a1:>10} {count:>10} {area:>15.6f}")
        if count:
            differing.append(f"{key[0]}/{key[1]}")
            shapes = output_top.shapes(output.layer(*key))
            for polygon in list_limited(difference, markers):
                shapes.insert(polygon)

    os.makedirs(args.report, exist_ok=True)
    result = os.path.join(args.report, "xor.gds")
    output.write(result)
    print(f"xor: difference shapes in {result}")

    if differing:
        problems.append(f"XOR not empty on {len(differing)} of {len(low)} layers ({' '.join(differing)})")
    if problems:
        print(f"FAIL: {a0_top.name}: " + ", ".join(problems))
        return 1
    print(f"PASS: A0 and A1 of {a0_top.name} agree on all {len(low)} layers through M1")
    return 0


def list_limited(*regions):
    # A wholly different layout gives millions of shapes, so the report
    # keeps the first of them on each layer.
    written = 0
    for region in regions:
        for polygon in region.each():
            if written == WRITE_LIMIT:
                print(f"xor: report keeps the first {WRITE_LIMIT} shapes of a layer")
                return
            written += 1
            yield polygon


if __name__ == "__main__":
    sys.exit(main())
