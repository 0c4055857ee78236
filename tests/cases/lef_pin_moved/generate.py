#!/usr/bin/env python3
# ==============================================================================
# generate.py            LEF copy with one pin moved along its edge
# ==============================================================================

import re
import sys

PIN = "sym_strobe"
SHIFT = 0.216


def main(source, target):
    text = open(source).read()
    match = re.search(rf"^\s*PIN {PIN}\s*$(.*?)^\s*END {PIN}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {PIN} in {source}")

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT {x0 + SHIFT:.4f} {y0:.4f} {x1 + SHIFT:.4f} {y1:.4f} ;"

    body = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", shift, match.group(1))
    open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
