#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy whose table read enables both banks
# ==============================================================================

import shutil
import sys
from pathlib import Path

MEASURE = "bcc_measure.sv"
TABLE_TERM = "(table_grant & (table_word[3] == 1'(bank)))"


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # The bank select goes, so every table read enables bank 0 and bank 1
    measure = target / MEASURE
    text = measure.read_text()
    if text.count(TABLE_TERM) != 1:
        sys.exit(f"no single '{TABLE_TERM}' in {source / MEASURE}")
    measure.write_text(text.replace(TABLE_TERM, "table_grant"))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
