#!/usr/bin/env python3
# ==============================================================================
# generate.py            DEF copy with one pin a track along its edge
# ==============================================================================

import re
import sys

PIN = "cw_data[0]"
STEP = 48


def main(source, target):
    text = open(source).read()
    pattern = rf"(\n    - {re.escape(PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))"
    moved, count = re.subn(pattern, lambda place: f"{place.group(1)}{int(place.group(2)) + STEP}{place.group(3)}",
                           text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"no placed pin {PIN} in {source}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
