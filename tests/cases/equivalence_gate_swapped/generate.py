#!/usr/bin/env python3
# ==============================================================================
# generate.py            Routed netlist with one AND gate turned into OR
# ==============================================================================

import re
import sys


def main(path):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b")
    if pattern.search(text) is None:
        sys.exit(f"no AND2x2 cell in {path}")
    text = pattern.sub(r"OR2x2_ASAP7_75t_\1", text, count=1)
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1])
