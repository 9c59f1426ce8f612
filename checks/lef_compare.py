#!/usr/bin/env python3
"""Outline and pin shapes of a block's LEF against a reference LEF."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("reference")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    reference_size, reference_pins = read_lef(args.reference)

    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        ours, theirs = pins[name], reference_pins[name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name} direction {ours['direction']}, reference {theirs['direction']}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"pin {name} shapes {sorted(ours['shapes'])}, reference {sorted(theirs['shapes'])}")

    shapes = sum(len(data["shapes"]) for data in pins.values())
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"lef_compare: size {size[0]} x {size[1]}, {len(pins)} pins, {shapes} shapes; {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
