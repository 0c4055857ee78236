#!/usr/bin/env python3
# ==============================================================================
# metal_patch.py         Patch logic of a metal-only ECO
# ==============================================================================
"""Derive the logic of a metal-only ECO from two synthesized netlists.

usage: metal_patch.py OLD_DUMP NEW_DUMP LAYOUT_DUMP LIB_DIR FORCED COUNTEREXAMPLES PATCH_V BOUNDARY

The points that differ are found as in eco_patch.py: register inputs,
clock gate enables, SRAM inputs and outputs whose fan-in cone simulates
differently, and those that an equivalence run named in FORCED. Of each
point's cone in the new netlist, a gate whose function some layout net
already carries is taken from the layout; the other gates are written as
plain logic into the module PATCH_V, whose inputs are layout nets, for
synthesis to map onto the spare cells' types. A metal-only ECO adds no
register, so a register that only one netlist has stops the script.
Where one input pin of a gate in a point's old cone, or the point itself,
can take one signal (as it is, inverted, or ORed or ANDed with the pin's
own signal) and so give the point its new function on every pattern, that
pin is rewired instead. The signal is a layout net where one fits, those
that carry a net of the new cone first, and is copied from the new netlist
otherwise. A pin's signal is replaced whole only by a net of the new cone,
and a layout net is taken only if it depends on nothing but the registers,
SRAM outputs and ports that the point's old or new function depends on. The choice rests
on simulation, so each counterexample of an equivalence run (the values of
the failing point's registers, SRAM outputs and ports, one JSON object a
line in COUNTEREXAMPLES) is put into the patterns, COPIES times with the
other leaves drawn anew, before the next round. BOUNDARY (JSON) holds, for
each input of the module, the layout nets that carry it, for each output
its point, and the simulated values of both.
"""

import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

# Rectification searches pins this deep in the old cone, gates with this
# many nets of fan-out at most, and this many nets of the new cone
RECTIFY_DEPTH = 5
RECTIFY_FANOUT = 400
RECTIFY_NEW_NETS = 300

# Each seed takes this many patterns: the first as it is, the others with
# each of its leaves flipped at a chance of 1 in 2^FLIP_ANDS, so that the
# patterns spread around it. Seeds are the counterexamples of equivalence
# runs, and patterns of the first simulation in which a point's old and new
# functions differ, for points where fewer than RARE of the patterns show
# it: rewiring is judged on those differences, and a rare one would leave
# too little to judge by.
COPIES = 96
FLIP_ANDS = 3
RARE = eco_patch.WIDTH // 16
SEEDS_PER_POINT = 16


class Patterns:
    """Random leaf values with seeded blocks of patterns."""

    def __init__(self, path):
        self.seeds = []
        with open(path) as lines:
            for line in lines:
                if line.strip():
                    self.seeds.append(self.from_counterexample(json.loads(line)))
        self.counterexamples = len(self.seeds)
        self.random_value = eco_patch.leaf_value
        self.names = set()
        eco_patch.leaf_value = self.leaf_value

    @staticmethod
    def from_counterexample(example):
        def bit_of(name):
            kind, _, rest = name.partition(":")
            if kind == "port":
                return example["ports"].get(rest)
            inst, _, pin = rest.rpartition(":")
            inst = eco_patch.plain_name(inst)
            bit = example["leaves"].get(f"{inst}:q")
            if bit is not None:
                return 1 - bit if pin.startswith("QN") else bit
            return example["leaves"].get(f"{inst}.{pin}")
        return bit_of

    def add_pattern(self, index):
        """A seed from one pattern of the current leaf values."""
        bits = {name: (self.leaf_value(name) >> index) & 1 for name in self.names}
        self.seeds.append(bits.get)

    def leaf_value(self, name):
        self.names.add(name)
        value = self.random_value(name)
        for index, bit_of in enumerate(self.seeds):
            bit = bit_of(name)
            if bit is None:
                continue
            generator = random.Random(hashlib.sha1(f"{name}:{index}".encode()).digest())
            flips = (1 << COPIES) - 1
            for _ in range(FLIP_ANDS):
                flips &= generator.getrandbits(COPIES)
            block = ((1 << COPIES) - 1) << (index * COPIES)
            field = (((1 << COPIES) - 1 if bit else 0) ^ (flips & ~1)) << (index * COPIES)
            value = (value & ~block) | field
        return value

    def free_index(self):
        return len(self.seeds) * COPIES


def read_expressions(lib_dir):
    """Liberty output functions as Verilog expressions."""
    expressions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_2*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        cell = pin = None
        for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
                                 r'|\bfunction\s*:\s*"([^"]*)"', text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin and pin not in ("VDD", "VSS"):
                expression = match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                expressions.setdefault(cell, {})[pin] = expression
    if not expressions:
        raise SystemExit(f"metal_patch: no Liberty functions in {lib_dir}")
    return expressions


def main():
    sys.setrecursionlimit(200000)
    if len(sys.argv) != 9:
        raise SystemExit(__doc__)
    patterns = Patterns(sys.argv[6])
    old = eco_patch.Netlist(sys.argv[1])
    new = eco_patch.Netlist(sys.argv[2])
    layout = eco_patch.Netlist(sys.argv[3])
    functions = eco_patch.read_functions(sys.argv[4])
    expressions = read_expressions(sys.argv[4])
    forced_path = sys.argv[5]
    patch_path, boundary_path = sys.argv[7:9]

    old_values = eco_patch.simulate(old, functions)
    new_values = eco_patch.simulate(new, functions)

    # Seeds where a point's change shows only rarely, then all again
    old_points = eco_patch.endpoints(old)
    seeded = 0
    for point, net in sorted(eco_patch.endpoints(new).items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if point not in old_points:
            continue
        differ = new_values[net] ^ old_values[old_points[point]]
        differ &= ~((1 << patterns.free_index()) - 1)
        count = bin(differ).count("1")
        if 0 < count < RARE:
            for _ in range(SEEDS_PER_POINT):
                if differ == 0 or (len(patterns.seeds) + 1) * COPIES > eco_patch.WIDTH // 2:
                    break
                index = (differ & -differ).bit_length() - 1
                patterns.add_pattern(index)
                differ &= ~((1 << patterns.free_index()) - 1) & ~(1 << index)
                seeded += 1
    if seeded:
        old_values = eco_patch.simulate(old, functions)
        new_values = eco_patch.simulate(new, functions)
    layout_values = eco_patch.simulate(layout, functions)

    # Every layout net of a structure or a simulated value, since buffered
    # copies of one signal lie in different places
    layout_by_signature = defaultdict(list)
    layout_by_value = defaultdict(list)
    floor = eco_patch.WIDTH // 100
    for net, source in layout.driver.items():
        if source[0] == "PORT":
            continue
        layout_by_signature[layout.signature(net)].append(net)
        ones = bin(layout_values[net]).count("1")
        if floor < ones < eco_patch.WIDTH - floor:
            layout_by_value[layout_values[net]].append(net)

    # ------------------------------------------------------------------
    # Points that differ
    # ------------------------------------------------------------------

    old_points = eco_patch.endpoints(old)
    new_points = eco_patch.endpoints(new)
    by_plain_name = {eco_patch.plain_name(inst): inst for inst, _ in new_points if inst != "PORT"}
    forced = []
    with open(forced_path) as points:
        for line in points:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise SystemExit(f"metal_patch: unreadable point: {line.strip()}")
            name, pin = fields
            point = ("PORT", name) if pin == "PORT" else (by_plain_name.get(eco_patch.plain_name(name)), pin)
            if point not in new_points:
                raise SystemExit(f"metal_patch: point {name} {pin} is not in the new netlist")
            forced.append(point)

    registers_old = {i for i in old.master if old.is_leaf(i)}
    registers_new = {i for i in new.master if new.is_leaf(i)}
    if registers_old != registers_new:
        added = sorted(registers_new - registers_old)
        removed = sorted(registers_old - registers_new)
        raise SystemExit(f"metal_patch: registers added {added[:5]} or removed {removed[:5]}; "
                         "a metal-only patch keeps every register")

    changed = []
    for point, net in sorted(new_points.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if point not in old_points:
            raise SystemExit(f"metal_patch: point {point} is not in the old netlist")
        if point in forced or new_values[net] != old_values[old_points[point]]:
            if point[0] == "PORT":
                raise SystemExit(f"metal_patch: output port {point[1]} changed, not supported")
            if point[0] not in layout.master:
                raise SystemExit(f"metal_patch: {point[0]} is not in the layout")
            changed.append(point)
    if not changed:
        raise SystemExit("metal_patch: the netlists do not differ")

    # ------------------------------------------------------------------
    # Cones: layout nets where they exist, plain logic elsewhere
    # ------------------------------------------------------------------

    def layout_nets(net, exact):
        signature = new.signature(net)
        if signature.startswith("port:"):
            port = signature[5:]
            return [layout.ports[port][1]] if port in layout.ports else []
        if signature.startswith("leaf:"):
            _, inst, pin = signature.split(":", 2)
            found = layout.pin_net(inst, pin) if inst in layout.master else None
            return [found] if found else []
        if signature in layout_by_signature:
            return layout_by_signature[signature]
        if exact:
            return []
        return layout_by_value.get(new_values[net], [])

    inputs = {}
    wires = {}
    assigns = []

    def build(net, exact):
        if net in wires:
            return wires[net]
        candidates = layout_nets(net, exact)
        if candidates:
            key = tuple(sorted(candidates))
            if key not in inputs:
                inputs[key] = (f"in_{len(inputs)}", new_values[net])
            wires[net] = inputs[key][0]
            return wires[net]
        source = new.driver.get(net)
        if source is None or source[0] == "PORT":
            raise SystemExit(f"metal_patch: no source for {net}")
        inst, pin = source
        if new.is_leaf(inst):
            raise SystemExit(f"metal_patch: register {inst} is not in the layout")
        master = new.master[inst]
        expression = expressions.get(master, {}).get(pin)
        if expression is None:
            raise SystemExit(f"metal_patch: no function for {master} pin {pin}")
        name = f"n_{len(wires)}"
        wires[net] = name
        terms = {}
        for other_pin, direction, other_net in new.pins[inst]:
            if direction == "INPUT":
                terms[other_pin] = build(other_net, exact)
        text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: terms.get(m.group(1), m.group(0)), expression)
        assigns.append((name, text, f"{master} {inst}"))
        return name

    def copy_cost(net, exact, seen):
        """Gates that build() would add for a net, without adding them."""
        if net in wires or net in seen or layout_nets(net, exact):
            return 0
        seen.add(net)
        source = new.driver.get(net)
        if source is None or source[0] == "PORT" or new.is_leaf(source[0]):
            return 10 ** 6
        inst = source[0]
        return 1 + sum(copy_cost(n, exact, seen) for _, d, n in new.pins[inst] if d == "INPUT")

    def layout_input(net):
        """Module input for one layout net."""
        key = (net,)
        if key not in inputs:
            inputs[key] = (f"in_{len(inputs)}", layout_values[net])
        return inputs[key][0]

    # ------------------------------------------------------------------
    # Rectification: one input pin of the old cone takes a new signal
    # ------------------------------------------------------------------

    mask_all = (1 << eco_patch.WIDTH) - 1
    driven = sorted(n for n, source in layout.driver.items() if source[0] != "PORT")
    combinational = {i for i in layout.master if not layout.is_leaf(i)}

    def fanout(inst):
        """Endpoints and nets in the fan-out of a gate, or None if large."""
        ends, seen = set(), set()
        stack = [n for _, d, n in layout.pins[inst] if d == "OUTPUT"]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > RECTIFY_FANOUT:
                return None, None
            for load, pin in layout.loads.get(net, []):
                if load == "PORT" or load not in combinational:
                    ends.add((load, pin))
                else:
                    stack.extend(n for _, d, n in layout.pins[load] if d == "OUTPUT")
        return ends, seen

    def value_with(net, gate, pin, forced_value, affected, memo):
        if net not in affected:
            return layout_values[net]
        if net not in memo:
            inst, out_pin = layout.driver[net]
            scope = {p: forced_value if (inst == gate and p == pin) else value_with(n, gate, pin, forced_value, affected, memo)
                     for p, d, n in layout.pins[inst] if d == "INPUT"}
            memo[net] = eval(functions[layout.master[inst]][out_pin], {}, scope) & mask_all
        return memo[net]

    def cone_pins(net):
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, depth = frontier.pop(0)
            if current in seen or depth >= RECTIFY_DEPTH:
                continue
            seen.add(current)
            source = layout.driver.get(current)
            if not source or source[0] not in combinational:
                continue
            if eco_patch.cell_function(layout.master[source[0]]) in eco_patch.TIE_CELLS:
                continue
            for pin, direction, other in layout.pins[source[0]]:
                if direction == "INPUT":
                    found.append((source[0], pin, other, depth))
                    frontier.append((other, depth + 1))
        return found

    def new_cone(net):
        found, frontier, seen = [], [net], set()
        while frontier and len(found) < RECTIFY_NEW_NETS:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            source = new.driver.get(current)
            if source and source[0] != "PORT" and not new.is_leaf(source[0]):
                frontier.extend(n for _, d, n in new.pins[source[0]] if d == "INPUT")
        return found

    def leaves(netlist, net, allowed=None):
        """Registers, SRAM outputs and ports that a net depends on; with
        allowed, None as soon as one lies outside it."""
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = netlist.driver.get(current)
            if source is None:
                continue
            inst, pin = source
            if inst == "PORT" or netlist.is_leaf(inst):
                leaf = f"port:{pin}" if inst == "PORT" else f"{inst}:{pin}"
                if allowed is not None and leaf not in allowed:
                    return None
                found.add(leaf)
                continue
            stack.extend(n for _, d, n in netlist.pins[inst] if d == "INPUT")
        return found

    def place_distance(net, inst):
        source = layout.driver.get(net)
        if not source or source[0] == "PORT":
            return 10 ** 9
        (x0, y0), (x1, y1) = layout.place[source[0]], layout.place[inst]
        return abs(x0 - x1) + abs(y0 - y1)

    def rectify(point):
        """The cheapest pin, operation and signal that give the point its new function."""
        target = new_values[new_points[point]]
        point_net = layout.pin_net(*point)
        support = set()
        for net in new_cone(new_points[point]):
            support.update(layout_nets(net, False))
        candidates_pins = [(point[0], point[1], point_net, -1)] + cone_pins(point_net)
        support.update(net for _, _, net, _ in candidates_pins)
        allowed = leaves(new, new_points[point]) | leaves(layout, point_net)
        best = None
        for gate, pin, net, depth in candidates_pins:
            if depth < 0:
                low, high, affected = 0, mask_all, set()
            else:
                ends, affected = fanout(gate)
                if ends != {point}:
                    continue
                low = value_with(point_net, gate, pin, 0, affected, {})
                high = value_with(point_net, gate, pin, mask_all, affected, {})
            fits_low = ~(low ^ target) & mask_all
            fits_high = ~(high ^ target) & mask_all
            if ~fits_low & ~fits_high & mask_all:
                continue
            need_one = fits_high & ~fits_low
            need_zero = fits_low & ~fits_high
            old = layout_values[net]
            for operation in ("BUF", "OR", "AND"):
                if operation == "BUF":
                    mask, ones = need_one | need_zero, need_one
                elif operation == "OR":
                    if need_zero & old:
                        continue
                    mask, ones = (need_one | need_zero) & ~old & mask_all, need_one & ~old
                else:
                    if need_one & ~old & mask_all:
                        continue
                    mask, ones = (need_one | need_zero) & old, need_one & old
                if mask == 0:
                    continue
                wanted = {ones: False, mask & ~ones: True}
                found = []
                # Replacing a pin's whole signal rests on the patterns
                # that reach it alone, so it takes a signal of the new cone
                for other in (sorted(n for n in support if n in layout.driver) if operation == "BUF" else driven):
                    if other in affected or other == net:
                        continue
                    inverted = wanted.get(layout_values[other] & mask)
                    if inverted is not None and leaves(layout, other, allowed) is not None:
                        found.append((other not in support, place_distance(other, gate), other, inverted, None))
                for other in new_cone(new_points[point]):
                    inverted = wanted.get(new_values[other] & mask)
                    if inverted is not None and not layout_nets(other, False):
                        found.append((False, 0, None, inverted, other))
                for outside, distance, other, inverted, copied in found:
                    gates = (0 if operation == "BUF" and not inverted else 1)
                    gates += copy_cost(copied, False, set()) if copied else 0
                    rank = (gates, outside, depth, distance)
                    if best is None or rank < best[0]:
                        best = (rank, gate, pin, net, operation, inverted, other, copied)
        return best

    outputs = []
    rectified = 0
    for point in changed:
        found = rectify(point)
        if found is None or found[0][0] >= 10 ** 6:
            source = build(new_points[point], point in forced)
            outputs.append((f"out_{len(outputs)}", source, point, new_values[new_points[point]]))
            continue
        _, gate, pin, net, operation, inverted, other, copied = found
        signal = build(copied, point in forced) if copied else layout_input(other)
        signal_value = new_values[copied] if copied else layout_values[other]
        if inverted:
            signal, signal_value = f"~{signal}", ~signal_value & mask_all
        if operation == "BUF":
            text, value = signal, signal_value
        elif operation == "OR":
            text, value = f"{layout_input(net)} | {signal}", layout_values[net] | signal_value
        else:
            text, value = f"{layout_input(net)} & {signal}", layout_values[net] & signal_value
        name = f"r_{len(outputs)}"
        assigns.append((name, text, f"rectifies {point[0]} {point[1]} at {gate} {pin}"))
        outputs.append((f"out_{len(outputs)}", name, (gate, pin), value))
        rectified += 1

    # ------------------------------------------------------------------
    # Module and boundary
    # ------------------------------------------------------------------

    input_names = [name for name, _ in sorted(inputs.values(), key=lambda item: int(item[0][3:]))]
    with open(patch_path, "w") as patch:
        patch.write("// Generated by scripts/metal_patch.py from the old and new synthesized netlists\n")
        ports = input_names + [name for name, _, _, _ in outputs]
        patch.write(f"module metal_patch ({', '.join(ports)});\n")
        for name in input_names:
            patch.write(f"    input  {name};\n")
        for name, _, _, _ in outputs:
            patch.write(f"    output {name};\n")
        for name, _, _ in assigns:
            patch.write(f"    wire   {name};\n")
        for name, text, origin in assigns:
            patch.write(f"    assign {name} = {text};  // {origin}\n")
        for name, source, _, _ in outputs:
            patch.write(f"    assign {name} = {source};\n")
        patch.write("endmodule\n")

    boundary = {
        "inputs": {name: {"nets": list(key), "value": format(value, "x")}
                   for key, (name, value) in inputs.items()},
        "outputs": {name: {"inst": point[0], "pin": point[1], "value": format(value, "x")}
                    for name, _, point, value in outputs},
    }
    with open(boundary_path, "w") as out:
        json.dump(boundary, out, indent=1, sort_keys=True)

    print(f"changed_points {len(changed)}")
    print(f"patch_inputs {len(inputs)}")
    print(f"points_rectified {rectified}")
    print(f"patch_gates {len(assigns)}")
    print(f"forced_points {len(forced)}")
    print(f"counterexamples {patterns.counterexamples}")
    print(f"seeded_patterns {seeded}")
    for inst, pin in changed:
        print(f"point {inst} {pin}")


if __name__ == "__main__":
    main()
