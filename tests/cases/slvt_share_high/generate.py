#!/usr/bin/env python3
# ==============================================================================
# generate.py            Final DEF with most cells turned SLVT
# ==============================================================================

import re
import sys


def main(source, target):
    with open(source) as handle:
        text = handle.read()

    # Every RVT and LVT logic cell becomes its SLVT twin
    pattern = re.compile(r"^(\s*-\s+\S+\s+(?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t_)[RL]\b", re.M)
    text, count = pattern.subn(r"\1SL", text)
    if count == 0:
        sys.exit(f"no RVT or LVT cells in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
