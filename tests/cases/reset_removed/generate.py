#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy with the write response left unreset
# ==============================================================================

import shutil
import sys
from pathlib import Path

UNIT = "bcc_axi_regs.sv"
RESET_LINE = "write_response <= 1'b0;"


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # The first assignment of the pattern is the one in the reset branch
    lines = (target / UNIT).read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == RESET_LINE]
    if not found:
        sys.exit(f"no reset of write_response in {source / UNIT}")
    del lines[found[0]]
    (target / UNIT).write_text("".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
