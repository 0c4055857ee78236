#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py          Cells of each unit in a hierarchical netlist
# ==============================================================================

import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("Sample path", ["bcc_sample_fifo", "bcc_symbol_ctrl"]),
    ("Combiner", ["bcc_combiner"]),
    ("Measurement", ["bcc_measure"]),
    ("Search", ["bcc_search"]),
    ("Sequencer", ["bcc_sequencer"]),
    ("Register and table access", ["bcc_axi_regs", "bcc_table_access"]),
    ("Clock and reset control", ["bcc_clock_ctrl"]),
]
TOP_LEVEL = "Top level"

KINDS = [
    ("Flops", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")),
    ("Inverters", re.compile(r"^INV")),
    ("Adders, XOR", re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")),
    ("Macros", re.compile(r"^fakeram")),
]
OTHER = "Other"
STANDARD = {kind for kind, _ in KINDS if kind != "Macros"} | {OTHER}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

MODULE = re.compile(r"^module\s+(\\\S+\s|[^\s(]+)")
INSTANCE = re.compile(r"^\s+(\\\S+\s|[^\s(]+)\s+(\\\S+\s|[^\s(]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\S+?)\s*\((.*)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout|reg|assign|supply0|supply1)\b.*;\s*$")


def fail(reason):
    print(f"unit_cells: {reason}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def read_netlist(path):
    modules = {}
    module = instance = None
    in_header = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("/*") or text.startswith("//"):
                continue

            if module is None:
                match = MODULE.match(text)
                if not match:
                    fail(f"{path}:{number}: expected a module")
                module = match.group(1).strip()
                modules[module] = []
                in_header = not text.endswith(";")
                continue

            if in_header:
                in_header = not text.endswith(";")
                continue

            if instance is not None:
                match = PIN.match(line)
                if text == ");":
                    instance = None
                elif match:
                    instance[2][match.group(1)] = match.group(2).strip()
                else:
                    fail(f"{path}:{number}: unread pin line: {text}")
                continue

            if text == "endmodule":
                module = None
                continue

            match = INSTANCE.match(line)
            if match:
                instance = (match.group(1).strip(), match.group(2).strip(), {})
                modules[module].append(instance)
                continue

            if not DECLARATION.match(line):
                fail(f"{path}:{number}: unread line: {text}")

    if module is not None:
        fail(f"{path}: module {module} has no endmodule")
    return modules


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module.lstrip("\\"))


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    return OTHER


# ------------------------------------------------------------------------------
# Flattening, with each leaf cell tagged by its unit and instance path
# ------------------------------------------------------------------------------

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top):
    unit_of = {module: unit for unit, names in UNITS for module in names}
    nets = Nets()
    leaves = []
    instances = []

    def walk(module, prefix, unit, chain):
        for cell, name, pins in modules[module]:
            if cell not in modules:
                leaves.append((cell, unit, chain, {pin: prefix + net for pin, net in pins.items()}))
                continue
            below = unit
            if below == TOP_LEVEL:
                below = unit_of.get(base_name(cell))
                if below is None:
                    fail(f"instance {name} of {cell} belongs to no unit")
            for pin, net in pins.items():
                if "{" in net:
                    fail(f"instance {prefix}{name} joins a bus to pin {pin}")
                nets.join(f"{prefix}{name}/{pin}", prefix + net)
            instances.append((prefix + name.lstrip("\\"), base_name(cell)))
            walk(cell, f"{prefix}{name}/", below, chain + (len(instances) - 1,))

    walk(top, "", TOP_LEVEL, ())
    leaves = [(cell, unit, chain, {pin: nets.find(net) for pin, net in pins.items()})
              for cell, unit, chain, pins in leaves]
    return leaves, instances


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def count(leaves):
    driver = {}
    for cell in leaves:
        for pin, net in cell[3].items():
            if pin in OUTPUT_PINS:
                driver[net] = cell

    inverted = defaultdict(set)
    counts = defaultdict(Counter)
    top_inverters = Counter()
    for cell, unit, _, pins in leaves:
        counts[unit][kind_of(cell)] += 1
        if kind_of(cell) != "Inverters":
            continue
        source = driver.get(pins.get("A"))
        if source and kind_of(source[0]) == "Flops":
            counts[unit]["At flop outputs"] += 1
            inverted[pins["A"]].add(pins.get("Y"))
            if unit == TOP_LEVEL:
                top_inverters[source[1]] += 1

    # A held flop has a data cell that reads the flop's own output
    for cell, unit, _, pins in leaves:
        output = pins.get("QN", pins.get("Q"))
        if kind_of(cell) != "Flops" or "D" not in pins or output is None:
            continue
        own = {output} | inverted[output]
        source = driver.get(pins["D"])
        if source and any(net in own for pin, net in source[3].items() if pin not in OUTPUT_PINS):
            counts[unit]["Held flops"] += 1

    for counter in counts.values():
        counter["Cells"] = sum(value for kind, value in counter.items() if kind in STANDARD)
    return counts, top_inverters


def count_instances(leaves, instances):
    counts = [Counter() for _ in instances]
    for cell, _, chain, _ in leaves:
        kind = kind_of(cell)
        for index in chain:
            counts[index][kind] += 1
            if kind in STANDARD:
                counts[index]["Cells"] += 1
    return counts


def print_table(header, rows):
    if not rows:
        print("none")
        print()
        return
    text = [header] + [[f"{value:,}" if isinstance(value, int) else value for value in row] for row in rows]
    numbers = [isinstance(value, int) for value in rows[0]]
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    for row in text:
        fields = [field.rjust(width) if number else field.ljust(width)
                  for field, width, number in zip(row, widths, numbers)]
        print("  ".join(fields).rstrip())
    print()


def main(argv):
    if len(argv) != 2:
        fail("usage: unit_cells.py NETLIST")
    modules = read_netlist(argv[1])

    used = {cell for cells in modules.values() for cell, _, _ in cells if cell in modules}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    top = tops[0]

    leaves, instances = flatten(modules, top)
    counts, top_inverters = count(leaves)
    units = [unit for unit, _ in UNITS] + [TOP_LEVEL]

    # Macros are left out of Cells and counted apart
    columns = ["Flops", "Held flops", "Inverters", "At flop outputs", "Adders, XOR", OTHER, "Cells", "Macros"]
    total = Counter()
    rows = []
    for unit in units:
        rows.append([unit] + [counts[unit][column] for column in columns])
        total.update(counts[unit])
    if total["Cells"] == 0:
        fail(f"no cells below {top}")
    rows.append(["Total"] + [total[column] for column in columns])

    print(f"Cells of {top} by unit, from {argv[1]}")
    print()
    print_table(["Unit"] + columns, rows)

    print("Inverters of the top level at flop outputs, by the unit of the flop")
    print()
    print_table(["Unit", "Inverters"], [[unit, top_inverters[unit]] for unit in units if top_inverters[unit]])

    print("Cells below each instance")
    print()
    below = count_instances(leaves, instances)
    print_table(["Instance", "Module", "Flops", "Cells", "Macros"],
                [[path, module, counter["Flops"], counter["Cells"], counter["Macros"]]
                 for (path, module), counter in zip(instances, below)])


if __name__ == "__main__":
    main(sys.argv)
