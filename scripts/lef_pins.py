#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py            Pin shapes of two LEF abstracts compared
# ==============================================================================
"""usage: lef_pins.py REFERENCE_LEF LEF MACRO

Compares every pin of MACRO in two LEF abstracts: name, direction, use and
each port shape by layer. Prints each difference and fails on any, or when
a file, the macro or its pins can't be read.
"""

import re
import sys


def read_pins(path, macro):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"LEF PINS FAILED: no macro {macro} in {path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.add((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, frozenset(shapes))
    if not pins:
        raise SystemExit(f"LEF PINS FAILED: no pin of {macro} in {path}")
    return (size.groups() if size else None), pins


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    reference_path, path, macro = sys.argv[1:4]
    reference_size, reference = read_pins(reference_path, macro)
    size, pins = read_pins(path, macro)

    differences = []
    if reference_size != size:
        differences.append(f"size {size} against {reference_size}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            differences.append(f"pin {name} is missing")
        elif name not in reference:
            differences.append(f"pin {name} is new")
        elif pins[name] != reference[name]:
            old_direction, old_use, old_shapes = reference[name]
            new_direction, new_use, new_shapes = pins[name]
            if (old_direction, old_use) != (new_direction, new_use):
                differences.append(f"pin {name} is {new_direction} {new_use}, was {old_direction} {old_use}")
            for layer, rect in sorted(new_shapes - old_shapes):
                differences.append(f"pin {name} has a new shape {layer} {' '.join(map(str, rect))}")
            for layer, rect in sorted(old_shapes - new_shapes):
                differences.append(f"pin {name} lost its shape {layer} {' '.join(map(str, rect))}")

    for line in differences:
        print(line)
    if differences:
        print(f"LEF PINS FAILED: {len(differences)} differences in {len(reference)} pins")
        return 1
    print(f"LEF PINS PASSED: {len(pins)} pins of {macro} equal in shape, layer, direction and use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
