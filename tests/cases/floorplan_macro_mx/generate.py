#!/usr/bin/env python3
# ==============================================================================
# generate.py            Placed DEF with one codebook mirrored about X
# ==============================================================================

import re
import sys

MASTER = "fakeram_256x128"


def main(source, target):
    with open(source) as handle:
        text = handle.read()

    # The first codebook in the component list turns from its own orientation
    # to MX, which DEF writes as FS
    pattern = re.compile(r"(- \S+ " + MASTER + r"\s*\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)")
    text, count = pattern.subn(lambda match: match.group(1) + "FS", text, count=1)
    if count != 1:
        sys.exit(f"no placed {MASTER} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
