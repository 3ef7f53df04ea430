"""Holds the GDS view to the LEF abstract: the top cell's outline against the abstract's L or box, nothing drawn in
the L's notch or outside the bounding box, and every pin shape of the abstract on its layer's pin datatype with its
label.
"""
import argparse
import re
import sys

import klayout.db as db

BOUNDARY = (189, 4)  # prBoundary, boundary datatype, where the GDS merge draws the DEF's die area


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    overlap = re.search(r"LAYER OVERLAP ;\s*(POLYGON|RECT) ([^;]+);", body)
    if not size or not overlap:
        sys.exit(f"{path}: no SIZE or no OVERLAP polygon")
    values = [float(value) for value in overlap.group(2).split()]
    polygon = list(zip(values[0::2], values[1::2]))

    # A rectangle's abstract gives its box as the OVERLAP, which goes on as its four corners.
    if overlap.group(1) == "RECT":
        if len(values) != 4:
            sys.exit(f"{path}: the OVERLAP rectangle has {len(values)} values")
        x0, y0, x1, y1 = values
        polygon = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        shapes = []
        for port in re.findall(r"PORT(.*?)END", found.group(2), re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[found.group(1)] = shapes
    return name, (float(size.group(1)), float(size.group(2))), polygon, pins


def read_layer_map(path):
    pin_layers = {}
    label_layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            label_layers[purposes[: -len("/PIN")]] = (int(layer), int(datatype))
        elif purposes == "PIN,LEFPIN":
            pin_layers[name] = (int(layer), int(datatype))
    return pin_layers, label_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True, help="the platform's layer map of the GDS merge")
    options = parser.parse_args()
    faults = []

    def fault(text):
        faults.append(text)
        print(f"READBACK FAULT: {text}")

    name, (width, height), polygon, pins = read_abstract(options.lef)
    pin_layers, label_layers = read_layer_map(options.map)
    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    top = tops[0]
    if len(tops) != 1 or top.name != name:
        fault(f"top cells {[cell.name for cell in tops]}, the abstract's macro is {name}")

    def units(value):
        return int(round(value / layout.dbu))

    # OUTLINE
    outline_kind = "box" if len(polygon) == 4 else "L"
    outline = db.Region(db.Polygon([db.Point(units(x), units(y)) for x, y in polygon]))
    box = db.Box(0, 0, units(width), units(height))
    index = layout.find_layer(*BOUNDARY)
    boundary = db.Region(top.shapes(index)) if index is not None else db.Region()
    if boundary.count() != 1:
        fault(f"{boundary.count()} outline shapes on {BOUNDARY[0]}/{BOUNDARY[1]} in the top cell, not one")
    elif not (boundary ^ outline).is_empty():
        fault(f"the GDS outline {list(boundary.each())[0]} is not the abstract's {outline_kind} {list(outline.each())[0]}")
    if outline.bbox() != box:
        fault(f"the abstract's {outline_kind} spans {outline.bbox()}, its SIZE {box}")

    # NOTHING IN THE NOTCH
    # Every layer of the top cell and the cells below it, fill included. Shapes may touch the notch's edges. A box
    # has no notch, so only the bounding box holds it.
    notch = db.Region(box) - outline
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for piece in notch.each():
            inner = piece.bbox().enlarged(-1, -1)
            shapes = db.Region(top.begin_shapes_rec_overlapping(layer, inner)) & db.Region(inner)
            if not shapes.is_empty():
                fault(f"layer {info.layer}/{info.datatype} is drawn in the notch, within {shapes.bbox()}")
        drawn_box = top.bbox_per_layer(layer)
        if not drawn_box.empty() and not drawn_box.inside(box):
            fault(f"layer {info.layer}/{info.datatype} reaches outside the abstract's box: {drawn_box}")

    # PINS AND LABELS
    checked = 0
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            fault(f"{pin}: no shape in the abstract")
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in pin_layers or layer not in label_layers:
                fault(f"{pin}: the layer map has no pin or label datatype for {layer}")
                continue
            rect = db.Box(units(x0), units(y0), units(x1), units(y1))
            pin_index = layout.find_layer(*pin_layers[layer])
            label_index = layout.find_layer(*label_layers[layer])
            drawn = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
            if not (db.Region(rect) - drawn).is_empty():
                fault(f"{pin}: the abstract's shape {rect} on {layer} is not on {pin_layers[layer][0]}/"
                      f"{pin_layers[layer][1]} in the GDS")
            labels = []
            if label_index is not None:
                labels = [shape.text for shape in top.shapes(label_index).each_overlapping(rect)
                          if shape.is_text() and shape.text.string == pin]
            if not labels:
                fault(f"{pin}: no label {pin} on {label_layers[layer][0]}/{label_layers[layer][1]} within {rect}")
            checked += 1

    # LABELS WITHOUT A PIN
    for layer, key in label_layers.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text.string not in pins:
                fault(f"label {shape.text.string} on {key[0]}/{key[1]} names no pin of the abstract")

    print(f"GDS {options.gds}: top {top.name}, outline of {len(polygon)} corners, {len(pins)} pins with "
          f"{checked} shapes checked, {len(faults)} faults")
    if faults:
        sys.exit(1)
    print("GDS against the abstract: pass")


if __name__ == "__main__":
    main()
