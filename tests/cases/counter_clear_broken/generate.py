#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy whose BOUNDARY_ERRORS clear fails at 0xFFFF
# ==============================================================================

import shutil
import sys
from pathlib import Path

UNIT = "bcc_symbol_ctrl.sv"
CLEAR_LINE = "if (boundary_errors_clear) begin"
BROKEN_LINE = "if (boundary_errors_clear && boundary_errors != 16'hFFFF) begin"


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    text = (target / UNIT).read_text()
    if text.count(CLEAR_LINE) != 1:
        sys.exit(f"no single BOUNDARY_ERRORS clear in {source / UNIT}")
    (target / UNIT).write_text(text.replace(CLEAR_LINE, BROKEN_LINE))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
