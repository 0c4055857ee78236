#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy whose table word select loads off grant
# ==============================================================================

import shutil
import sys
from pathlib import Path

MEASURE = "bcc_measure.sv"
LOAD = "if (table_grant) begin\n            table_word_read <= table_word;"


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # Mutant 115 of the testbench run of release 5.0's RTL: the word select
    # loads in every cycle but the grant
    measure = target / MEASURE
    text = measure.read_text()
    if text.count(LOAD) != 1:
        sys.exit(f"no single load of table_word_read on table_grant in {source / MEASURE}")
    measure.write_text(text.replace(LOAD, LOAD.replace("(table_grant)", "(!table_grant)")))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
