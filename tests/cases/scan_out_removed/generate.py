#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy whose top no longer drives scan_out
# ==============================================================================

import shutil
import sys
from pathlib import Path

UNIT = "bcc.sv"
TIE_LINE = "assign scan_out = '0;"


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # The top's only drive of scan_out is removed, leaving the port open
    lines = (target / UNIT).read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == TIE_LINE]
    if len(found) != 1:
        sys.exit(f"{len(found)} lines '{TIE_LINE}' in {source / UNIT}, expected 1")
    del lines[found[0]]
    (target / UNIT).write_text("".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
