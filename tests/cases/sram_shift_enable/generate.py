#!/usr/bin/env python3
# ==============================================================================
# generate.py            Bank wrapper with its chip enable stuck at 1
# ==============================================================================

"""Usage: generate.py RTL_DIR OUT_DIR [WRAPPER]

Copies the bank wrapper (bcc_sram_256x64.sv unless WRAPPER names another)
with the chip enable tied high, as mutant 16 of the testbench run of release
3.0's RTL at 941.176 ps did. The macro then works in scan shift.
"""

import sys
from pathlib import Path

wrapper = sys.argv[3] if len(sys.argv) > 3 else "bcc_sram_256x64.sv"
source = Path(sys.argv[1]) / wrapper
target = Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
text = source.read_text()
line = "assign chip_enable = enable & ~scan_en;"
if line not in text:
    sys.exit(f"generate.py: no '{line}' in {source}")
(target / source.name).write_text(text.replace(line, "assign chip_enable = 1'b1;"))
