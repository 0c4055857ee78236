#!/usr/bin/env python3
# ==============================================================================
# generate.py            Netlist copy with one scan chain cut midway
# ==============================================================================

import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN = 3

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)?\s*\)")


def connections(text):
    cells, loads = {}, defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, pins, match.span())
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


# The chain runs from flop to flop through SI, with buffers and inverters
# of the placement repair between
def next_flop(cells, loads, net):
    pending, seen = [net], {net}
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            master, pins, _ = cells[name]
            if pin == "SI":
                return name
            if pin == "A" and master.startswith(("BUF", "INV")) and pins["Y"] not in seen:
                seen.add(pins["Y"])
                pending.append(pins["Y"])
    return None


def main(source, target):
    text = Path(source).read_text()
    cells, loads = connections(text)

    flops, net = [], f"scan_in[{CHAIN}]"
    while (flop := next_flop(cells, loads, net)) is not None:
        flops.append(flop)
        net = cells[flop][1]["QN"]
    if len(flops) < 4:
        sys.exit(f"chain {CHAIN} of {source} has {len(flops)} flops")

    # SI of the middle flop is tied low, so the stages after it shift zeros
    middle = flops[len(flops) // 2]
    start, end = cells[middle][2]
    statement = re.sub(r"\.SI\((\\\S+ |[^()\s]+)\s*\)", ".SI(1'b0)", text[start:end])
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:start] + statement + text[end:])
    print(f"chain {CHAIN} cut at flop {len(flops) // 2 + 1} of {len(flops)} ({middle})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
