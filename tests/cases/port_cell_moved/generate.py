#!/usr/bin/env python3
# ==============================================================================
# generate.py            DEF copy with one port's cell moved inward
# ==============================================================================

import re
import sys

PORT = "rx_valid"
SHIFT = 20000


def main(source, target):
    text = open(source).read()
    nets = text[text.index("\nNETS"):]
    match = re.search(rf"\n    - {re.escape(PORT)} \( PIN {re.escape(PORT)} \) \( (\S+) \S+ \)", nets)
    if not match:
        sys.exit(f"no net of port {PORT} with a single cell in {source}")
    cell = re.escape(match.group(1))
    moved, count = re.subn(rf"(\n    - {cell} \S+(?: \+ SOURCE \S+)? \+ PLACED \( )(-?\d+)( -?\d+ \))",
                           lambda place: f"{place.group(1)}{int(place.group(2)) + SHIFT}{place.group(3)}", text, count=1)
    if count != 1:
        sys.exit(f"no placed cell {match.group(1)} in {source}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
