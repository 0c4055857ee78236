#!/usr/bin/env python3
# ==============================================================================
# port_cells.py          Distance from each port's pin to its cell
# ==============================================================================

import argparse
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"\n    - (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) "
                             r"\( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            sys.exit(f"PORT CELLS FAILED: pin {name} has no place")
        pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units)

    loads = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        head = block.split(" + ")[0].split("\n      +")[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", head)
        ports = [pin for inst, pin in terms if inst == "PIN"]
        cells = [inst for inst, pin in terms if inst != "PIN"]
        for port in ports:
            loads[port] = cells
    return die, components, pins, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the macros' and cells' sizes")
    parser.add_argument("--limit", type=float, default=5.0, help="um beyond the nearest free site")
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--root-inset", type=float, default=6.0)
    parser.add_argument("--allow", nargs="*", default=[], help="PORT=REASON, a port that may drive several cells")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, pins, loads = read_def(args.def_file)
    allowed = dict(entry.split("=", 1) for entry in args.allow)

    blocks = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))

    rows = []
    failures = []
    for port, (px, py) in sorted(pins.items()):
        gaps = {"west": px - die[0], "east": die[2] - px, "south": py - die[1], "north": die[3] - py}
        edge = min(gaps, key=gaps.get)
        cells = loads.get(port, [])
        if not cells:
            rows.append((port, edge, "-", 0.0, 0.0, "no cell"))
            continue
        if len(cells) > 1:
            if port in allowed:
                rows.append((port, edge, f"{len(cells)} cells", 0.0, 0.0, "allowed: " + allowed[port]))
            else:
                rows.append((port, edge, f"{len(cells)} cells", 0.0, 0.0, "FAIL"))
                failures.append(f"{port} drives {len(cells)} cells")
            continue
        cell = cells[0]
        if cell not in components:
            failures.append(f"{port}: cell {cell} has no place")
            continue
        master, cx, cy, _ = components[cell]
        twin = re.sub(r"_75t_(L|SL)$", "_75t_R", master)
        if master not in sizes and twin not in sizes:
            failures.append(f"{port}: no size for {master}")
            continue
        width, height = sizes.get(master, sizes.get(twin))
        mx, my = cx + width / 2, cy + height / 2
        distance = abs(mx - px) + abs(my - py)

        # Depth of the first free site straight in from the pin, past the
        # macros with their halos that stand in a row from the edge
        depth = args.root_inset if port in args.clocks else 0.0
        spans = []
        for x0, y0, x1, y1 in blocks:
            if edge in ("west", "east") and y0 < py < y1:
                spans.append((x0 - die[0], x1 - die[0]) if edge == "west" else (die[2] - x1, die[2] - x0))
            if edge in ("south", "north") and x0 < px < x1:
                spans.append((y0 - die[1], y1 - die[1]) if edge == "south" else (die[3] - y1, die[3] - y0))
        changed = True
        while changed:
            changed = False
            for near, far in spans:
                if near <= depth + 1.5 and far > depth:
                    depth, changed = far, True
        allowed_distance = depth + args.limit
        verdict = "ok" if distance <= allowed_distance else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{port}: {cell} lies {distance:.2f} um from its pin, at most {allowed_distance:.2f} allowed")
        rows.append((port, edge, cell, distance, allowed_distance, verdict))

    lines = [f"# Port cells of {args.def_file}, generated by scripts/port_cells.py",
             f"# distance from pin to cell center in um; allowed is the nearest free site's depth + {args.limit}",
             f"{'port':<18} {'edge':<6} {'cell':<44} {'distance':>9} {'allowed':>8}  verdict"]
    for port, edge, cell, distance, allowed_distance, verdict in sorted(rows, key=lambda row: -row[3]):
        lines.append(f"{port:<18} {edge:<6} {cell:<44} {distance:9.2f} {allowed_distance:8.2f}  {verdict}")
    open(args.report, "w").write("\n".join(lines) + "\n")

    placed = [row for row in rows if row[3] > 0]
    print(f"ports {len(rows)}, with one cell {len(placed)}, "
          f"farthest {max(row[3] for row in placed):.2f} um ({max(placed, key=lambda row: row[3])[0]})")
    for failure in failures:
        print(f"PORT CELLS FAIL {failure}")
    if failures:
        print(f"PORT CELLS FAILED: {len(failures)} ports")
        sys.exit(1)
    print("PORT CELLS PASSED")


if __name__ == "__main__":
    main()
