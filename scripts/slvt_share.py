#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py          Share of SLVT cells in a final DEF
# ==============================================================================

import re
import sys

LIMIT = 0.25

# Fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(figure, reason):
    print(f"CHECK slvt-share FAIL {figure} {reason}")
    sys.exit(1)


def main(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail("-", f"cannot read {path}: {error.strerror}")

    inside = False
    counted = slvt = physical = macros = 0
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        if "_ASAP7_" not in master:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counted += 1
            slvt += master.endswith("_SL")
            flavour = master.rsplit("_", 1)[-1]
            if flavour not in flavours:
                fail("-", f"cell {master} has no known threshold flavour")
            flavours[flavour] += 1

    if not inside or counted == 0:
        fail("-", f"no standard cells in the COMPONENTS of {path}")

    share = slvt / counted
    figure = f"{100 * share:.2f}%"
    print(f"cells {counted}, SLVT {slvt}, fill/decap/tap left out {physical}, macros left out {macros}")
    print("threshold mix " + ", ".join(f"{name} {count} ({100 * count / counted:.2f}%)"
                                      for name, count in flavours.items()))
    if share > LIMIT:
        fail(figure, f"SLVT share over {100 * LIMIT:.0f}%")
    print(f"CHECK slvt-share PASS {figure}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("-", "usage: slvt_share.py FINAL.def")
    main(sys.argv[1])
