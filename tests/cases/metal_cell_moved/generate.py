#!/usr/bin/env python3
# ==============================================================================
# generate.py            Final DEF with one spare cell moved by a site
# ==============================================================================

import re
import sys


def main(source, target):
    moved = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if not moved and line.lstrip().startswith("- spare_"):
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x = int(match.group(2)) + 54
                    line = line[:match.start(2)] + str(x) + line[match.end(2):]
                    moved = True
            out.write(line)
    if not moved:
        sys.exit(f"no placed spare cell in {source}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
