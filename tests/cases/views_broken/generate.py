#!/usr/bin/env python3
# ==============================================================================
# generate.py            Hand-off views with an empty SPEF and a pinless model
# ==============================================================================

import os
import re
import shutil
import sys


def main(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(source):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    os.remove(os.path.join(target, "bcc.spef"))
    open(os.path.join(target, "bcc.spef"), "w").close()

    # The fast model keeps its header and cell, and loses every pin and bus
    with open(os.path.join(source, "bcc_func_fast.lib")) as handle:
        text = handle.read()
    first = re.search(r"^\s*(pg_pin|pin|bus)\(", text, re.M)
    if first is None:
        sys.exit(f"no pins in {source}/bcc_func_fast.lib")
    os.remove(os.path.join(target, "bcc_func_fast.lib"))
    with open(os.path.join(target, "bcc_func_fast.lib"), "w") as handle:
        handle.write(text[:first.start()] + "\n  }\n}\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
