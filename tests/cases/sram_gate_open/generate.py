#!/usr/bin/env python3
# ==============================================================================
# generate.py            RTL copy with one SRAM clock gate held open
# ==============================================================================

import re
import shutil
import sys
from pathlib import Path

UNITS = {"u_measure": "bcc_measure.sv", "u_sequencer": "bcc_sequencer.sv"}
GATE_ENABLE = re.compile(r"(\.enable\s*)\(enable\)")


def main(source, target, macro):
    source, target = Path(source), Path(target)
    unit, instance = macro.split("/")
    if unit not in UNITS:
        sys.exit(f"no SRAM wrappers in {unit}")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # The named instance alone moves to a copy of its wrapper
    unit_file = target / UNITS[unit]
    text = unit_file.read_text()
    pattern = re.compile(rf"^(\s*)(bcc_sram_\w+)(\s+{instance}\s*\()", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"no single instance {instance} in {source / UNITS[unit]}")
    wrapper = found[0][1]
    open_wrapper = f"{wrapper}_gate_open"
    unit_file.write_text(pattern.sub(rf"\g<1>{open_wrapper}\g<3>", text))

    # Its gate's enable is tied high, and the chip enable stays as it was
    wrapper_text = (target / f"{wrapper}.sv").read_text()
    if len(GATE_ENABLE.findall(wrapper_text)) != 1:
        sys.exit(f"no single gate enable in {source / (wrapper + '.sv')}")
    wrapper_text = GATE_ENABLE.sub(r"\g<1>(1'b1)", wrapper_text)
    wrapper_text = re.sub(rf"\bmodule\s+{wrapper}\b", f"module {open_wrapper}", wrapper_text)
    (target / f"{open_wrapper}.sv").write_text(wrapper_text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
