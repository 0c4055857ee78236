#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy with the half-product gate held open
# ==============================================================================

import re
import shutil
import sys
from pathlib import Path

COMBINER = "bcc_combiner.sv"
STAGE_ENABLE = re.compile(r"^(\s*assign\s+stage_enable\s*=\s*\{\s*)tag_valid\[1:0\]\s*,", re.M)


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # Stage 2 of the enable vector feeds the half products' gate. Its bit is
    # tied high, and the other three stages keep their enables.
    combiner = target / COMBINER
    text, count = STAGE_ENABLE.subn(r"\g<1>tag_valid[1], 1'b1,", combiner.read_text())
    if count != 1:
        sys.exit(f"{count} stage enable assignments on tag_valid[1:0] in {source / COMBINER}, not 1")
    combiner.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
