#!/usr/bin/env python3
# ==============================================================================
# generate.py            DEF with the core and die a tenth wider
# ==============================================================================

import re
import sys

ROW = re.compile(r"^(ROW \S+ \S+ )(-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()

    rows = [(index, ROW.match(line)) for index, line in enumerate(lines) if ROW.match(line)]
    if not rows:
        sys.exit(f"no rows in {source}")
    west = min(int(match.group(2)) for _, match in rows)
    east = max(int(match.group(2)) + int(match.group(5)) * int(match.group(7)) for _, match in rows)
    step = int(rows[0][1].group(7))
    added = round((east - west) / step / 10)

    # Rows are cut around the macros, so only the pieces that reach the east
    # edge of the core grow
    for index, match in rows:
        if int(match.group(2)) + int(match.group(5)) * int(match.group(7)) == east:
            head, x, y, orient, sites, count, step_x, step_y = match.groups()
            lines[index] = (f"{head}{x} {y} {orient} DO {int(sites) + added} BY {count} STEP {step_x} {step_y}"
                            + lines[index][match.end():])

    dies = [index for index, line in enumerate(lines) if DIE.match(line)]
    if len(dies) != 1:
        sys.exit(f"no rectangular DIEAREA in {source}")
    x0, y0, x1, y1 = DIE.match(lines[dies[0]]).groups()
    lines[dies[0]] = f"DIEAREA ( {x0} {y0} ) ( {int(x1) + added * step} {y1} ) ;\n"

    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
