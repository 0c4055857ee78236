#!/usr/bin/env python3
# ==============================================================================
# metal_layers.py        Layers that a metal-only change touched
# ==============================================================================
"""Count, layer by layer, the wiring that differs between two layouts.

usage: metal_layers.py TECH_LEF START_DEF FINAL_DEF REPORT

Every net's routing in the NETS section is split into wire segments, patches
and vias. Shapes that only one layout has are counted on their layer (a via
on its cut layer), with the length of the segments. A layer with any such
shape is touched and needs a new mask. The special nets and the component
and pin sections must be equal, and the script fails where they are not,
or where a line of the routing cannot be read.
"""

import os
import re
import sys
from collections import Counter, defaultdict

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def via_layers(tech_lef, def_lines):
    """Cut layer of each via, from the technology LEF and the DEF's VIAS."""
    cuts = {}
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
            elif name and len(fields) >= 2 and fields[0] == "LAYER" and re.match(r"^V\d+$", fields[1].rstrip(";")):
                cuts.setdefault(name, fields[1].rstrip(";"))
            elif name and fields[:2] == ["END", name]:
                name = None
    in_vias = False
    for line in def_lines:
        if line.startswith("VIAS "):
            in_vias = True
        elif line.startswith("END VIAS"):
            in_vias = False
        elif in_vias:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1)
            cut = re.search(r"\+ LAYERS \S+ (\S+) \S+|\+ RECT (V\d+)", line)
            if name and cut:
                cuts.setdefault(name, cut.group(1) or cut.group(2))
    return cuts


def sections(lines):
    found = defaultdict(list)
    current = None
    for line in lines:
        head = line.split(" ", 1)[0]
        if current is None and head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            current = head
        if current:
            found[current].append(line)
            if line.startswith("END " + current):
                current = None
    return found


def net_shapes(lines, cuts):
    """Shapes of every regular net, as (layer, kind, key) with a length."""
    shapes = defaultdict(Counter)
    name = None
    for line in lines[1:-1]:
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            name = match.group(1)
        text = line.strip()
        route = re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(.*?)\s*;?$", text)
        if not route:
            if re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\b", text):
                raise SystemExit(f"metal_layers: unreadable routing of {name}: {text}")
            continue
        layer, rest = route.groups()
        rest = re.sub(r"^(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\s+", "", rest)
        points = []
        position = 0
        for match in re.finditer(POINT, rest):
            x, y, ext = match.groups()
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            position = match.end()
        tail = rest[position:].strip()
        if not points:
            raise SystemExit(f"metal_layers: no point in the routing of {name}: {text}")
        for start, end in zip(points, points[1:]):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            shapes[name][(layer, "wire", start + end, length)] += 1
        if tail.startswith("RECT"):
            shapes[name][(layer, "patch", points[-1] + (tail,), 0)] += 1
        elif tail:
            via = tail.split()[0]
            if via not in cuts:
                raise SystemExit(f"metal_layers: via {via} of {name} has no cut layer")
            shapes[name][(cuts[via], "via", points[-1] + (via,), 0)] += 1
    return shapes


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    tech_lef, start_path, final_path, report_path = sys.argv[1:5]
    with open(start_path) as source:
        start_lines = source.read().split("\n")
    with open(final_path) as source:
        final_lines = source.read().split("\n")
    cuts = via_layers(tech_lef, start_lines + final_lines)
    start = sections(start_lines)
    final = sections(final_lines)
    for part in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if not start.get(part) or not final.get(part):
            raise SystemExit(f"metal_layers: section {part} is missing")
    unequal = [part for part in ("COMPONENTS", "PINS", "SPECIALNETS") if start[part] != final[part]]

    before = net_shapes(start["NETS"], cuts)
    after = net_shapes(final["NETS"], cuts)
    total_before = Counter()
    total_after = Counter()
    count_before = Counter()
    count_after = Counter()
    added = Counter()
    removed = Counter()
    added_length = Counter()
    removed_length = Counter()
    rerouted = 0
    for name in set(before) | set(after):
        old = before.get(name, Counter())
        new = after.get(name, Counter())
        for (layer, _, _, length), count in old.items():
            total_before[layer] += length * count
            count_before[layer] += count
        for (layer, _, _, length), count in new.items():
            total_after[layer] += length * count
            count_after[layer] += count
        if old == new:
            continue
        rerouted += 1
        for shape, count in (new - old).items():
            added[shape[0]] += count
            added_length[shape[0]] += shape[3] * count
        for shape, count in (old - new).items():
            removed[shape[0]] += count
            removed_length[shape[0]] += shape[3] * count

    layers = sorted(set(total_before) | set(total_after) | set(added) | set(removed),
                    key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    touched = [layer for layer in layers if added[layer] or removed[layer]]
    with open(report_path, "w") as report:
        report.write("# Generated by scripts/metal_layers.py: wiring that differs between the layouts\n")
        report.write(f"# start {os.path.relpath(start_path)}\n# final {os.path.relpath(final_path)}\n")
        report.write(f"{'layer':6s} {'shapes_start':>12s} {'shapes_final':>12s} {'length_start_um':>16s} "
                     f"{'length_final_um':>16s} {'added':>6s} {'removed':>8s} {'added_um':>9s} {'removed_um':>11s}\n")
        for layer in layers:
            report.write(f"{layer:6s} {count_before[layer]:12d} {count_after[layer]:12d} "
                         f"{total_before[layer] / 1000:16.3f} {total_after[layer] / 1000:16.3f} "
                         f"{added[layer]:6d} {removed[layer]:8d} "
                         f"{added_length[layer] / 1000:9.3f} {removed_length[layer] / 1000:11.3f}\n")
        report.write(f"nets_rerouted {rerouted}\n")
        report.write(f"layers_touched {' '.join(touched) if touched else 'none'}\n")
        report.write(f"masks {len(touched)}\n")
        report.write(f"sections_unequal {' '.join(unequal) if unequal else 'none'}\n")
    print(open(report_path).read())
    if unequal:
        raise SystemExit(f"metal_layers: {', '.join(unequal)} differ, so the change is not in the wiring alone")


if __name__ == "__main__":
    main()
