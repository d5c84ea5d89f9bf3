#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_UM = 0.0005


class PinError(Exception):
    pass


# REFERENCE ABSTRACT
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        raise PinError(f"{path} gives no SIZE")
    pins = {}
    order = []
    for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = found.group(1), found.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise PinError(f"{path}: cannot read '{line.strip()}' of pin {name}")
                shapes.append((layer, tuple(float(value) for value in words[1:])))
        if not shapes:
            raise PinError(f"{path}: pin {name} has no shape")
        pins[name] = sorted(shapes)
        order.append(name)
    if not pins:
        raise PinError(f"{path} holds no pin")
    return (float(size.group(1)), float(size.group(2))), pins, order


# LAYOUT
def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if units is None or die is None or section is None:
        raise PinError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    origin = (int(die.group(1)), int(die.group(2)))
    size = ((int(die.group(3)) - origin[0]) / scale, (int(die.group(4)) - origin[1]) / scale)
    pins = {}
    order = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None:
                raise PinError(f"{path}: pin {name} has a port with no place")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: [^(]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [transform(orient, int(x1), int(y1)), transform(orient, int(x2), int(y2))]
                xs = [px + corner[0] - origin[0] for corner in corners]
                ys = [py + corner[1] - origin[1] for corner in corners]
                shapes.append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))
        if not shapes:
            raise PinError(f"{path}: pin {name} has no shape")
        if name in pins:
            raise PinError(f"{path}: pin {name} is listed twice")
        pins[name] = sorted(shapes)
        order.append(name)
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: PINS says {section.group(1)} pins, {len(pins)} read")
    return size, pins, order


def same(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, rect_a), (layer_b, rect_b) in zip(first, second):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE_UM for a, b in zip(rect_a, rect_b)):
            return False
    return True


# PIN ORDER
# The signal pins of each edge, in order along it.
def edge_order(size, pins):
    width, height = size
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, shapes in pins.items():
        if any(layer in ("M8", "M9") for layer, _ in shapes):
            continue
        x1, y1, x2, y2 = shapes[0][1]
        if x1 <= TOLERANCE_UM:
            edges["west"].append((y1, name))
        elif x2 >= width - TOLERANCE_UM:
            edges["east"].append((y1, name))
        elif y1 <= TOLERANCE_UM:
            edges["south"].append((x1, name))
        elif y2 >= height - TOLERANCE_UM:
            edges["north"].append((x1, name))
        else:
            raise PinError(f"pin {name} is on no edge")
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's outline and pins to a committed abstract.")
    parser.add_argument("--reference", required=True, help="the abstract (LEF) that the layout must keep")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF")
    parser.add_argument("--lef", help="the layout's own abstract, compared as well where given")
    args = parser.parse_args()

    try:
        reference_size, reference_pins, reference_order = read_lef(args.reference)
        layouts = [("layout", read_def(args.def_path))]
        if args.lef:
            layouts.append(("abstract", read_lef(args.lef)))
        failures = []
        for label, (size, pins, order) in layouts:
            if any(abs(a - b) > TOLERANCE_UM for a, b in zip(size, reference_size)):
                failures.append(f"{label} outline {size[0]:.3f} x {size[1]:.3f} um, reference "
                                f"{reference_size[0]:.3f} x {reference_size[1]:.3f} um")
            for name in sorted(set(reference_pins) - set(pins)):
                failures.append(f"{label} has no pin {name}")
            for name in sorted(set(pins) - set(reference_pins)):
                failures.append(f"{label} has a pin {name} that the reference has not")
            for name in reference_order:
                if name in pins and not same(pins[name], reference_pins[name]):
                    layer, rect = pins[name][0]
                    want_layer, want_rect = reference_pins[name][0]
                    failures.append(f"{label} pin {name} on {layer} at {rect}, reference {want_layer} at {want_rect}"
                                    f" ({len(pins[name])} and {len(reference_pins[name])} shapes)")
            ours = edge_order(size, {name: shapes for name, shapes in pins.items() if name in reference_pins})
            theirs = edge_order(reference_size, reference_pins)
            for edge in theirs:
                if ours[edge] != theirs[edge]:
                    failures.append(f"{label} pin order on the {edge} edge differs from the reference")
    except PinError as error:
        print(f"PINS FAIL: {error}")
        return 1

    supply = sum(1 for shapes in reference_pins.values() if any(layer in ("M8", "M9") for layer, _ in shapes))
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        print(f"PINS FAIL: {len(failures)} differences from {args.reference}")
        return 1
    print(f"PINS PASS: outline {reference_size[0]:.3f} x {reference_size[1]:.3f} um and {len(reference_pins)} pins "
          f"({supply} supply) match {args.reference} in place, layer and order"
          + (", in the layout and its abstract" if args.lef else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
