#!/usr/bin/env python3
"""Read-back of the GDS against the abstract"""

import argparse
import re
import sys

import klayout.db as db


def read_abstract(path):
    """Return the macro's name, size and {pin: [(layer, box in um)]} of a LEF abstract."""
    name, size, pins = None, None, {}
    pin, layer, in_port = None, None, False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                pins[pin].append((layer, db.DBox(*map(float, words[1:5]))))
    return name, size, pins


def read_layer_map(path):
    """Return {name: (layer, datatype)} from the layer map of a KLayout technology."""
    with open(path) as tech:
        text = tech.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    args = parser.parse_args()

    macro, size, pins = read_abstract(args.lef)
    layer_map = read_layer_map(args.tech)
    print(f"reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    faults = []

    # Compare the outline with the abstract's size
    top = layout.cell(macro)
    if top is None:
        print(f"views: FAIL GDS, no cell {macro} in {args.gds}")
        sys.exit(1)
    outline = top.dbbox()
    expected = db.DBox(0, 0, *size)
    if abs(outline.left) > 1e-3 or abs(outline.bottom) > 1e-3 or abs(outline.right - expected.right) > 1e-3 \
            or abs(outline.top - expected.top) > 1e-3:
        faults.append(f"outline {outline} differs from the abstract's {expected}")

    # Index the labels on every label layer
    labels = {}
    for name, (layer, datatype) in layer_map.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for text in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(text.text_string, []).append((name[:-6], db.DPoint(text.dtext.x, text.dtext.y)))

    # Find each pin's shapes and label where the abstract puts them
    def metal(layer_name, box):
        region = db.Region()
        for suffix in ("", ".PIN"):
            index = layout.find_layer(*layer_map[layer_name + suffix])
            if index is not None:
                region.insert(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
        return region

    for pin, shapes in pins.items():
        pin_shape = False
        for layer_name, box in shapes:
            uncovered = db.Region(box.to_itype(layout.dbu)) - metal(layer_name, box)
            if not uncovered.is_empty():
                faults.append(f"pin {pin}: no {layer_name} metal at {box}")
            index = layout.find_layer(*layer_map[layer_name + ".PIN"])
            if index is not None and not top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)).at_end():
                pin_shape = True
        if not pin_shape:
            faults.append(f"pin {pin}: no pin shape at the abstract's place")
        if not any(layer_name == label_layer and box.contains(position)
                   for layer_name, box in shapes for label_layer, position in labels.get(pin, [])):
            faults.append(f"pin {pin}: no label at the abstract's place")
    strays = sorted(set(labels) - set(pins))
    if strays:
        faults.append(f"labels that name no pin of the abstract: {len(strays)}, e.g. {strays[0]}")

    empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
    print(f"views: cells without layout, as black boxes: {' '.join(empty)}")
    for fault in faults[:20]:
        print(f"views: FAIL GDS, {fault}")
    if faults:
        print(f"views: FAIL GDS, faults: {len(faults)}")
        sys.exit(1)
    print(f"views: PASS GDS against the abstract, outline {outline.width():g} x {outline.height():g} um, "
          f"{len(pins)} pins with metal, pin shapes and labels at their {sum(map(len, pins.values()))} shapes")


if __name__ == "__main__":
    main()
