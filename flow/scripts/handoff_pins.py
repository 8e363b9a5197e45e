import argparse
import re
import sys
from collections import defaultdict

import klayout.db as kdb


def layer_map(technology):
    text = open(technology).read()
    labels = {}
    pins = {}
    for layer, kind, number, datatype in re.findall(r"'(M\d+)\.(LABEL|PIN) : (\d+)/(\d+)'", text):
        target = labels if kind == "LABEL" else pins
        target[layer] = (int(number), int(datatype))
    if not labels or not pins:
        raise SystemExit(f"handoff_pins: no label or pin layers in {technology}")
    return labels, pins


# LEF PINS
# Every RECT of every PORT, by layer, in database units.
def lef_pins(lef, cell, dbu):
    pins = defaultdict(list)
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(open(lef), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != cell:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            except ValueError:
                raise SystemExit(f"handoff_pins: {lef}:{number}: unparsed RECT")
            pins[pin].append((layer, kdb.Box(x1, y1, x2, y2)))
        elif pin and words[0] == "POLYGON":
            raise SystemExit(f"handoff_pins: {lef}:{number}: POLYGON pins are not read")
    if macro is None or not pins:
        raise SystemExit(f"handoff_pins: no pins of {cell} in {lef}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--technology", required=True)
    args = parser.parse_args()

    label_layers, pin_layers = layer_map(args.technology)
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        raise SystemExit(f"handoff_pins: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu

    # GDS LABELS AND PIN SHAPES
    labels = defaultdict(list)
    shapes = {}
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            labels[shape.text.string].append((layer, kdb.Point(shape.text.x, shape.text.y)))
    for layer, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes[layer] = kdb.Region(cell.shapes(index))

    pins = lef_pins(args.lef, args.cell, dbu)
    errors = []
    for name in sorted(set(pins) - set(labels)):
        errors.append(f"LEF pin {name} has no GDS label")
    for name in sorted(set(labels) - set(pins)):
        errors.append(f"GDS label {name} has no LEF pin")

    # PLACES
    # A pin matches when one of its LEF rectangles holds a label of its name
    # on the same layer, or touches the GDS pin shape under such a label.
    for name in sorted(set(pins) & set(labels)):
        matched = False
        for layer, box in pins[name]:
            for label_layer, point in labels[name]:
                if label_layer != layer:
                    continue
                if box.contains(point):
                    matched = True
                    break
                region = shapes.get(layer)
                if region is None:
                    continue
                under = region.interacting(kdb.Region(kdb.Box(point, point).enlarged(1, 1)))
                if not under.interacting(kdb.Region(box)).is_empty():
                    matched = True
                    break
            if matched:
                break
        if not matched:
            errors.append(f"LEF pin {name} lies on no GDS label or pin shape of its name")

    for error in errors[:50]:
        print(f"handoff_pins: {error}", file=sys.stderr)
    if len(errors) > 50:
        print(f"handoff_pins: ... and {len(errors) - 50} more", file=sys.stderr)
    print(f"handoff_pins: {args.cell}: {len(pins)} LEF pins, {len(labels)} GDS labels, "
          f"{len(errors)} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
