#!/usr/bin/env python3
# ==============================================================================
# generate.py            Hand-off views with a pin, net and clock broken
# ==============================================================================

import os
import re
import shutil
import sys


def replace_once(source, target, name, pattern, replacement, flags=re.M | re.S):
    with open(os.path.join(source, name)) as handle:
        text = handle.read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"{name}: nothing matches {pattern}")
    os.remove(os.path.join(target, name))
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)


def main(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(source):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    # Abstract without the symbol strobe pin
    replace_once(source, target, "bcc.lef", r"^  PIN sym_strobe\n.*?^  END sym_strobe\n", "")

    # Fast SPEF with one net under another name
    replace_once(source, target, "bcc_fast.spef", r"^(\*\d+ )(\S+)$", r"\1\2_renamed")

    # Fast model without its core clock pin
    replace_once(source, target, "bcc_func_fast.lib", r'^    pin\("core_clk"\) \{\n.*?^    \}\n', "")

    # Shift constraints that name a port the block lacks
    replace_once(source, target, "bcc_shift.sdc", r"\[get_ports \{?scan_en\}?\]", "[get_ports {scan_enable}]")

    # Typical SPEF left out
    os.remove(os.path.join(target, "bcc_typ.spef"))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
