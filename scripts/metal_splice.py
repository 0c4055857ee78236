#!/usr/bin/env python3
# ==============================================================================
# metal_splice.py        Routed changed nets spliced into the patched DEF
# ==============================================================================
"""Put the wiring of the changed nets into the patched DEF.

usage: metal_splice.py PATCHED_DEF ROUTED_DEF APPLY_REPORT OUT_DEF

PATCHED_DEF is the layout after the spare cells were wired in, with the
changed nets unrouted. ROUTED_DEF is the routing session's result, in which
every other net is special, with its wires under SPECIALNETS. Each changed
net's entry of the NETS section is taken from ROUTED_DEF; every other line
stays as it was.
"""

import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def net_entries(lines):
    """Entries of the NETS section by net name, and the section's bounds."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SystemExit("metal_splice: no NETS section")
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        if name is None:
            raise SystemExit(f"metal_splice: unreadable line in NETS: {line.strip()}")
        entries[name].append(line)
    return start, end, order, entries


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched_path, routed_path, report_path, out_path = sys.argv[1:5]
    with open(patched_path) as source:
        patched = source.read().split("\n")
    with open(routed_path) as source:
        routed = source.read().split("\n")
    changed = set()
    with open(report_path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "changed":
                changed.add(fields[1])
    if not changed:
        raise SystemExit("metal_splice: the report names no changed net")

    start, end, order, entries = net_entries(patched)
    _, _, _, routed_entries = net_entries(routed)
    missing = sorted(n for n in changed if n in entries and n not in routed_entries)
    if missing:
        raise SystemExit(f"metal_splice: {len(missing)} changed nets are not in the routed DEF: {missing[:5]}")
    # A changed net of two pins or more must have come back with wires
    unrouted = sorted(n for n in changed if n in entries and len(re.findall(r"\( \S+ \S+ \)", routed_entries[n][0])) > 1
                      and not any("ROUTED" in line for line in routed_entries[n]))
    if unrouted:
        raise SystemExit(f"metal_splice: {len(unrouted)} changed nets have no wires: {unrouted[:5]}")

    spliced = 0
    body = []
    for name in order:
        if name in changed:
            body.extend(routed_entries[name])
            spliced += 1
        else:
            body.extend(entries[name])
    with open(out_path, "w") as out:
        out.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"nets_spliced {spliced}")


if __name__ == "__main__":
    main()
