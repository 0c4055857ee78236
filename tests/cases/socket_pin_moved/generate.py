#!/usr/bin/env python3
# ==============================================================================
# generate.py            DEF copy with one pin moved along its edge
# ==============================================================================

import re
import sys

PIN = "rx_valid"
SHIFT = -384


def main(source, target):
    text = open(source).read()
    moved, count = re.subn(rf"(\n    - {re.escape(PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))",
                           lambda place: f"{place.group(1)}{int(place.group(2)) + SHIFT}{place.group(3)}",
                           text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"no placed pin {PIN} in {source}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
