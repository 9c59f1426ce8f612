#!/usr/bin/env python3
"""A block's LEF against its frozen pin table, and the order and layers of its
pins along each edge against an earlier release's LEF, or with --same-shapes
every pin shape, supply stripes included, as in that LEF."""
import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    """Macro size and, for each pin, its direction and port shapes (layer, rectangle)."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and key == "PORT":
            in_port = True
        elif pin and in_port and key == "LAYER":
            layer = words[1]
        elif pin and in_port and key == "RECT":
            if layer is None or len(words) != 5:
                sys.exit(f"{path}:{number}: rectangle without a layer or with {len(words) - 1} numbers")
            rect = tuple(f"{float(value):.3f}" for value in words[1:5])
            pins[pin]["shapes"].append((layer, rect))
        elif pin and key == "END" and len(words) == 1 and in_port:
            in_port = False
            layer = None
        elif pin and key == "END" and words[1:2] == [pin]:
            pin = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    if not pins:
        sys.exit(f"{path}: no PIN")
    for name, data in pins.items():
        if not data["shapes"]:
            sys.exit(f"{path}: pin {name} has no port shape")
    return size, pins


def read_table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("port,") or not line.strip():
            continue
        fields = line.split(",")
        if len(fields) != 7:
            sys.exit(f"{path}: unparsed row {line!r}")
        name, layer, edge, x, y, width, height = fields
        rows[name] = (layer, edge, float(x), float(y), float(width), float(height))
    if not rows:
        sys.exit(f"{path}: no pin rows")
    return rows


def signal_pins(pins):
    """Pins with one port shape, which signal pins have and the supply stripes don't."""
    return {name: data for name, data in pins.items() if data["direction"] != "INOUT" and len(data["shapes"]) == 1}


def edge_of(rect, size):
    x0, y0, x1, y1 = (float(value) for value in rect)
    width, height = (float(value) for value in size)
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return None


def edges(pins, size):
    """Pin names in order along each edge (south to north, west to east), and each pin's layer."""
    order = {}
    layers = {}
    for name, data in pins.items():
        layer, rect = data["shapes"][0]
        edge = edge_of(rect, size)
        x0, y0, x1, y1 = (float(value) for value in rect)
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        order.setdefault(edge, []).append((position, name))
        layers[name] = layer
    return {edge: [name for position, name in sorted(items)] for edge, items in order.items()}, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="built LEF abstract")
    parser.add_argument("--table", required=True, help="frozen pin table")
    parser.add_argument("--size", nargs=2, required=True, help="frozen outline, width and height in um")
    parser.add_argument("--reference", required=True, help="LEF of the release whose pin order and layers hold")
    parser.add_argument("--same-shapes", action="store_true",
                        help="every pin of the reference, with the same shapes and no other pin (a drop-in abstract)")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    table = read_table(args.table)
    reference_size, reference_pins = read_lef(args.reference)
    signals = signal_pins(pins)
    reference_signals = signal_pins(reference_pins)

    faults = []
    if any(abs(float(a) - float(b)) > 0.0005 for a, b in zip(size, args.size)):
        faults.append(f"size {size[0]} x {size[1]}, frozen outline {args.size[0]} x {args.size[1]}")

    # every pin where the table puts it
    for name in sorted(set(table) - set(signals)):
        faults.append(f"pin {name} of the table is not a signal pin of the LEF")
    for name in sorted(set(signals) - set(table)):
        faults.append(f"pin {name} is not in the table")
    for name in sorted(set(signals) & set(table)):
        layer, rect = signals[name]["shapes"][0]
        x0, y0, x1, y1 = (float(value) for value in rect)
        built = (layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
        row = table[name]
        wanted = (row[0], *row[2:])
        if built[0] != wanted[0] or any(abs(a - b) > 0.0005 for a, b in zip(built[1:], wanted[1:])):
            faults.append(f"pin {name} at {built[0]} ({built[1]:.3f}, {built[2]:.3f}) size {built[3]:.3f} x {built[4]:.3f},"
                          f" table {wanted[0]} ({wanted[1]:.3f}, {wanted[2]:.3f}) size {wanted[3]:.3f} x {wanted[4]:.3f}")
        if edge_of(rect, size) != row[1]:
            faults.append(f"pin {name} on the {edge_of(rect, size)} edge, table {row[1]}")

    # order and layers of each edge as in the reference
    order, layers = edges(signals, size)
    reference_order, reference_layers = edges(reference_signals, reference_size)
    for edge in sorted(set(order) | set(reference_order)):
        ours, theirs = order.get(edge, []), reference_order.get(edge, [])
        if ours != theirs:
            first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            faults.append(f"{edge} edge: {len(ours)} pins, reference {len(theirs)}, order differs from place {first}"
                          f" ({ours[first] if first < len(ours) else '-'} against {theirs[first] if first < len(theirs) else '-'})")
    for name in sorted(set(layers) & set(reference_layers)):
        if layers[name] != reference_layers[name]:
            faults.append(f"pin {name} on {layers[name]}, reference {reference_layers[name]}")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name]["direction"] != reference_pins[name]["direction"]:
            faults.append(f"pin {name} direction {pins[name]['direction']}, reference {reference_pins[name]['direction']}")

    # a drop-in replacement keeps every pin shape of the reference
    if args.same_shapes:
        if size != reference_size:
            faults.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
        for name in sorted(set(reference_pins) - set(pins)):
            faults.append(f"pin {name} of the reference is missing")
        for name in sorted(set(pins) - set(reference_pins)):
            faults.append(f"pin {name} is not in the reference")
        for name in sorted(set(pins) & set(reference_pins)):
            ours, theirs = sorted(pins[name]["shapes"]), sorted(reference_pins[name]["shapes"])
            if ours != theirs:
                changed = next((a, b) for a, b in zip(ours + [None] * len(theirs), theirs + [None] * len(ours)) if a != b)
                faults.append(f"pin {name}: {len(ours)} shapes, reference {len(theirs)}, first difference {changed[0]} against {changed[1]}")

    for fault in faults:
        print(f"FAIL {fault}")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(order.items()))
    shapes = sum(len(data["shapes"]) for data in pins.values())
    print(f"lef_compare: size {size[0]} x {size[1]}, {len(signals)} signal pins ({counts}), {len(pins)} pins with"
          f" {shapes} shapes{' compared with the reference' if args.same_shapes else ''}; {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
