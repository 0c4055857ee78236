#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py           Functional patch from two synthesized netlists
# ==============================================================================
"""Derive the functional patch of an ECO from two synthesized netlists.

usage: eco_patch.py OLD_DUMP NEW_DUMP LAYOUT_DUMP LIB_DIR FORCED PATCH_TCL REPORT

Each dump is the connectivity that flow/eco_dump.tcl writes. Registers keep
their names through synthesis, so every register input, clock gate enable,
SRAM input and output port is compared between the two netlists by
simulating its fan-in cone on random patterns, with registers, SRAM outputs
and ports as inputs. FORCED lists points, one "instance pin" a line, that an
equivalence run of an earlier patch found different where simulation did
not. For every point that differs, and every register that only the new
netlist has, the new netlist's cone is copied into the layout. A gate of
that cone whose function already exists in the old netlist, driven by a
cell that the layout still has, is taken from the layout instead.
The patch is a Tcl list that flow/eco_apply.tcl reads.
"""

import glob
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

LEAF_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
TIE_CELLS = {"TIEHI": "1", "TIELO": "0"}
CLOCK_PINS = {"CLK"}
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$")


WIDTH = 4096
BIASES = ((1024, 1), (1024, 4), (1024, -4), (512, 6), (512, -6))


def read_functions(lib_dir):
    """Output functions of every cell in the slow-corner Liberty files."""
    functions = {}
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
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    if not functions:
        raise SystemExit(f"eco_patch: no Liberty functions in {lib_dir}")
    return functions


def leaf_value(name):
    """Random but repeatable value of a leaf, in segments of several densities."""
    generator = random.Random(hashlib.sha1(name.encode()).digest())
    value = 0
    shift = 0
    for length, density in BIASES:
        bits = generator.getrandbits(length)
        for _ in range(abs(density) - 1):
            bits &= generator.getrandbits(length)
        if density < 0:
            bits ^= (1 << length) - 1
        value |= bits << shift
        shift += length
    return value


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        with open(path) as dump:
            for line in dump:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "I":
                    self.master[fields[1]] = fields[2]
                    self.place[fields[1]] = (int(fields[3]), int(fields[4]))
                elif kind == "C":
                    inst, pin, direction, net = fields[1:5]
                    self.pins[inst].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "B":
                    port, direction, net = fields[1:4]
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("PORT", port)
                    else:
                        self.loads[net].append(("PORT", port))
                else:
                    raise SystemExit(f"eco_patch: unreadable line in {path}: {line.strip()}")
        self.signature_of = {}

    def pin_net(self, inst, pin):
        for name, _, net in self.pins.get(inst, []):
            if name == pin:
                return net
        return None

    def is_leaf(self, inst):
        return self.master[inst].startswith(LEAF_PREFIXES)

    def signature(self, net):
        """Structural hash of a net's fan-in cone, up to registers and ports."""
        if net in self.signature_of:
            return self.signature_of[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature_of:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signature_of[current] = "undriven"
                stack.pop()
                continue
            inst, pin = source
            if inst == "PORT":
                self.signature_of[current] = f"port:{pin}"
                stack.pop()
                continue
            function = cell_function(self.master[inst])
            if function in TIE_CELLS:
                self.signature_of[current] = f"tie:{TIE_CELLS[function]}"
                stack.pop()
                continue
            if self.is_leaf(inst):
                self.signature_of[current] = f"leaf:{inst}:{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, d, n in self.pins[inst] if d == "INPUT")
            waiting = [n for _, n in inputs if n not in self.signature_of]
            if waiting:
                stack.extend(waiting)
                continue
            if function == "BUF":
                self.signature_of[current] = self.signature_of[inputs[0][1]]
            else:
                terms = [f"{p}={self.signature_of[n]}" for p, n in inputs]
                if SYMMETRIC.match(function):
                    terms = sorted(self.signature_of[n] for _, n in inputs)
                text = function + ":" + pin + "(" + ",".join(terms) + ")"
                self.signature_of[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signature_of[net]


def simulate(netlist, functions):
    """Value of every net over the random patterns, leaves taken as inputs."""
    mask = (1 << WIDTH) - 1
    values = {}
    order = []
    for net in netlist.driver:
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = source
            if inst == "PORT":
                values[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            master = netlist.master[inst]
            function = cell_function(master)
            if function in TIE_CELLS:
                values[current] = mask if TIE_CELLS[function] == "1" else 0
                stack.pop()
                continue
            if netlist.is_leaf(inst):
                values[current] = leaf_value(f"leaf:{inst}:{pin}")
                stack.pop()
                continue
            inputs = [(p, n) for p, d, n in netlist.pins[inst] if d == "INPUT"]
            waiting = [n for _, n in inputs if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            cell_functions = functions.get(master)
            if cell_functions is None or pin not in cell_functions:
                raise SystemExit(f"eco_patch: no function for {master} pin {pin}")
            scope = {p: values[n] for p, n in inputs}
            values[current] = eval(cell_functions[pin], {}, scope) & mask
            stack.pop()
    return values


def cell_function(master):
    """Cell function without drive strength and threshold voltage."""
    match = re.match(r"([A-Za-z0-9]+?)x(p?\d+)", master)
    if master.startswith("fakeram") or not match:
        return master
    return match.group(1)


def plain_name(name):
    """Instance name without escapes, with one hierarchy separator."""
    return name.replace("\\", "").replace("/", ".")


def endpoints(netlist):
    """Inputs of registers, clock gates and SRAMs, and output ports."""
    points = {}
    for inst in netlist.master:
        if not netlist.is_leaf(inst):
            continue
        for pin, direction, net in netlist.pins[inst]:
            if direction == "INPUT" and pin not in CLOCK_PINS:
                points[(inst, pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            points[("PORT", port)] = net
    return points


def tcl_word(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(200000)
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    layout = Netlist(sys.argv[3])
    functions = read_functions(sys.argv[4])
    forced_path, patch_path, report_path = sys.argv[5:8]

    old_values = simulate(old, functions)
    new_values = simulate(new, functions)

    # Layout nets by structure and by simulated value. Net names of the
    # layout are not those of synthesis: repair has put inverters into nets
    # and moved loads, so a gate's name does not tell its function.
    layout_values = simulate(layout, functions)
    layout_by_signature = {}
    layout_by_value = {}
    floor = WIDTH // 100
    for net, source in layout.driver.items():
        if source[0] == "PORT":
            continue
        layout_by_signature.setdefault(layout.signature(net), net)
        ones = bin(layout_values[net]).count("1")
        if floor < ones < WIDTH - floor:
            layout_by_value.setdefault(layout_values[net], net)

    # Points whose function differs in simulation, and those that an
    # equivalence run found different where simulation did not
    old_points = endpoints(old)
    new_points = endpoints(new)
    by_plain_name = {plain_name(inst): inst for inst, _ in new_points if inst != "PORT"}
    forced = []
    with open(forced_path) as points:
        for line in points:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise SystemExit(f"eco_patch: unreadable point: {line.strip()}")
            name, pin = fields
            point = ("PORT", name) if pin == "PORT" else (by_plain_name.get(plain_name(name)), pin)
            if point not in new_points:
                raise SystemExit(f"eco_patch: point {name} {pin} is not in the new netlist")
            forced.append(point)

    changed = []
    for point, net in sorted(new_points.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if point[0] != "PORT" and point[0] not in old.master:
            changed.append(point)
        elif point not in old_points:
            changed.append(point)
        elif point in forced or new_values[net] != old_values[old_points[point]]:
            changed.append(point)

    new_registers = sorted(i for i in new.master if new.is_leaf(i) and i not in old.master)
    removed_registers = sorted(i for i in old.master if old.is_leaf(i) and i not in new.master)
    for inst in new_registers + removed_registers:
        if new.master.get(inst, old.master.get(inst)).startswith(("ICG", "fakeram")):
            raise SystemExit(f"eco_patch: clock gate or SRAM {inst} added or removed, not supported")
    for point in changed:
        if point[0] == "PORT":
            raise SystemExit(f"eco_patch: output port {point[1]} changed, not supported")

    # Layout net carrying a function of the new netlist, where one exists.
    # Equal structure is exact; an equal simulated value is taken outside the
    # cones of forced points, and the equivalence run checks the result.
    def layout_net(net, exact):
        signature = new.signature(net)
        if signature.startswith("port:"):
            port = signature[5:]
            return layout.ports[port][1] if port in layout.ports else None
        if signature.startswith("leaf:"):
            _, inst, pin = signature.split(":", 2)
            return layout.pin_net(inst, pin) if inst in layout.master else None
        if signature in layout_by_signature:
            return layout_by_signature[signature]
        if exact:
            return None
        return layout_by_value.get(new_values[net])

    cells = []
    connections = []
    copied = {}
    reused = {}

    def build(net, exact):
        if net in copied:
            return copied[net]
        if (net, exact) in reused:
            return reused[(net, exact)]
        found = layout_net(net, exact)
        if found is not None:
            reused[(net, exact)] = found
            return found
        source = new.driver.get(net)
        if source is None or source[0] == "PORT":
            raise SystemExit(f"eco_patch: no source for {net}")
        inst, pin = source
        if new.is_leaf(inst):
            raise SystemExit(f"eco_patch: register {inst} is neither in the layout nor new")
        name = f"eco_{len(cells)}"
        cells.append((name, new.master[inst], inst))
        output_net = f"eco_net_{len(copied)}"
        copied[net] = output_net
        connections.append((name, pin, output_net))
        for other_pin, direction, other_net in new.pins[inst]:
            if direction == "INPUT":
                connections.append((name, other_pin, build(other_net, exact)))
        return output_net

    # Each new register is created before the cones, so loops close on it
    register_cells = []
    for inst in new_registers:
        for pin, direction, net in new.pins[inst]:
            if direction == "OUTPUT":
                copied[net] = f"eco_net_{len(copied)}"
                connections.append((inst, pin, copied[net]))
        clock_net = new.pin_net(inst, "CLK")
        peer = next((p for p, _ in new.loads.get(clock_net, [])
                     if p != inst and p in layout.master and new.master[p].startswith("DFF")), None)
        if peer is None:
            raise SystemExit(f"eco_patch: no register in the layout shares the clock of {inst}")
        register_cells.append((inst, new.master[inst], peer))

    rewired = []
    for point in changed:
        inst, pin = point
        rewired.append((inst, pin, build(new_points[point], point in forced)))

    # The patch in the layout, simulated on the same patterns, must give
    # each rewired input the new netlist's value
    cell_master = {name: master for name, master, _ in cells}
    cell_inputs = defaultdict(dict)
    cell_output = {}
    for inst, pin, net in connections:
        if inst in cell_master:
            if pin in functions.get(cell_master[inst], {}):
                cell_output[net] = (inst, pin)
            else:
                cell_inputs[inst][pin] = net
    register_outputs = {net for inst, pin, net in connections if inst not in cell_master}
    patch_values = {}

    def patch_value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in patch_values:
                stack.pop()
                continue
            if current in register_outputs:
                inst = next(i for i, _, n in connections if n == current and i not in cell_master)
                patch_values[current] = leaf_value(f"leaf:{inst}:QN")
            elif current in cell_output:
                inst, pin = cell_output[current]
                waiting = [n for n in cell_inputs[inst].values() if n not in patch_values]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {p: patch_values[n] for p, n in cell_inputs[inst].items()}
                patch_values[current] = eval(functions[cell_master[inst]][pin], {}, scope) & ((1 << WIDTH) - 1)
            elif current in layout_values:
                patch_values[current] = layout_values[current]
            else:
                raise SystemExit(f"eco_patch: net {current} of the patch has no source")
            stack.pop()
        return patch_values[net]

    mismatches = 0
    for (inst, pin), (_, _, net) in zip(changed, rewired):
        if patch_value(net) != new_values[new_points[(inst, pin)]]:
            mismatches += 1
            print(f"eco_patch: the patch does not give {inst} {pin} its new value", file=sys.stderr)
    if mismatches:
        raise SystemExit(f"eco_patch: {mismatches} points differ from the new netlist in simulation")

    with open(patch_path, "w") as patch:
        patch.write("# Generated by scripts/eco_patch.py from the old and new synthesized netlists\n")
        patch.write("set eco_registers {\n")
        for inst, master, peer in register_cells:
            patch.write(f"    {{{tcl_word(inst)} {master} {tcl_word(peer)}}}\n")
        patch.write("}\nset eco_removed {\n")
        for inst in removed_registers:
            patch.write(f"    {tcl_word(inst)}\n")
        patch.write("}\nset eco_cells {\n")
        for name, master, origin in cells:
            patch.write(f"    {{{name} {master} {tcl_word(origin)}}}\n")
        patch.write("}\nset eco_connections {\n")
        for inst, pin, net in connections:
            patch.write(f"    {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
        patch.write("}\nset eco_rewired {\n")
        for inst, pin, net in rewired:
            patch.write(f"    {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
        patch.write("}\n")

    with open(report_path, "w") as report:
        report.write(f"changed_points {len(changed)}\n")
        report.write(f"new_registers {len(new_registers)}\n")
        report.write(f"removed_registers {len(removed_registers)}\n")
        report.write(f"copied_cells {len(cells)}\n")
        report.write(f"reused_nets {len(reused)}\n")
        report.write(f"forced_points {len(forced)}\n")
        for inst, pin in changed:
            report.write(f"point {inst} {pin}\n")
        for inst in new_registers:
            report.write(f"register_added {inst}\n")
        for inst in removed_registers:
            report.write(f"register_removed {inst}\n")
    print(open(report_path).read().split("\npoint ", 1)[0])


if __name__ == "__main__":
    main()
