#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy with the schedule read one cycle late
# ==============================================================================

import re
import shutil
import sys
from pathlib import Path

SEQUENCER = "bcc_sequencer.sv"
SCHEDULE_READ = re.compile(r"^(\s*assign\s+schedule_(?:enable|port_address)\s*=.*?)\bstage\[0\]", re.M)


def main(source, target):
    source, target = Path(source), Path(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # The read moves from stage[0] to stage[1], so it lands at the edge that
    # loads symbol_word
    sequencer = target / SEQUENCER
    text, count = SCHEDULE_READ.subn(r"\g<1>stage[1]", sequencer.read_text())
    if count != 2:
        sys.exit(f"{count} schedule enable and address lines on stage[0] in {source / SEQUENCER}, not 2")
    sequencer.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
