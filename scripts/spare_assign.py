#!/usr/bin/env python3
# ==============================================================================
# spare_assign.py        Spare cells for a mapped metal-only patch
# ==============================================================================
"""Give each gate of a mapped patch a free spare cell of its type.

usage: spare_assign.py MAPPED_V BOUNDARY LAYOUT_DUMP LIB_DIR PATCH_TCL REPORT

MAPPED_V is the patch module after synthesis onto the spare cells' types,
BOUNDARY the file of metal_patch.py. Gates are placed by their pins first:
each output at its point, each input at the nearest pin of a layout net that
carries it, and each gate at the mean of its neighbours. Scarce types are
then served first, each gate taking the free spare of its function nearest
its place, and a second pass moves a gate to a nearer free spare once its
neighbours have theirs. An inverter or buffer that feeds spares in several
clusters is copied into each of them. The patch, simulated on the boundary's values, must
give every point its new value. PATCH_TCL is read by flow/metal_apply.tcl,
REPORT lists every spare, used or free.
"""

import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

SPARE = re.compile(r"^(spare_\d+_[a-z]+)_([a-z0-9_]+?)_(\d+)$")
RELAX_PASSES = 40
CLONED = {"INV", "BUF"}


def read_mapped(path):
    """Instances and assignments of the one module in a structural netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+metal_patch\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise SystemExit(f"spare_assign: no module metal_patch in {path}")
    gates = {}
    assigns = {}
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("(", "input", "output", "wire")):
            continue
        match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"spare_assign: unreadable statement in {path}: {statement}")
        master, name, pins = match.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", pins))
        gates[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in connections.items()})
    return gates, assigns


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    mapped_path, boundary_path, layout_path, lib_dir, patch_path, report_path = sys.argv[1:7]
    gates, assigns = read_mapped(mapped_path)
    with open(boundary_path) as data:
        boundary = json.load(data)
    layout = eco_patch.Netlist(layout_path)
    functions = eco_patch.read_functions(lib_dir)

    # ------------------------------------------------------------------
    # Free spares by function
    # ------------------------------------------------------------------

    spares = {}
    for inst, master in layout.master.items():
        match = SPARE.match(inst)
        if not match or match.group(2) == "tie":
            continue
        cluster_low = match.group(1) + "_low"
        pins = layout.pins.get(inst, [])
        free = all(net == cluster_low for _, direction, net in pins if direction == "INPUT") \
            and not any(direction == "OUTPUT" for _, direction, _ in pins)
        spares[inst] = {"master": master, "function": eco_patch.cell_function(master),
                        "place": layout.place[inst], "free": free, "low": cluster_low}
    if not spares:
        raise SystemExit("spare_assign: the layout has no spare cells")

    # ------------------------------------------------------------------
    # Patch nets
    # ------------------------------------------------------------------

    outputs = boundary["outputs"]
    inputs = boundary["inputs"]
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in gates.items():
        if master not in functions:
            raise SystemExit(f"spare_assign: no function for {master}")
        if not any(s["function"] == eco_patch.cell_function(master) for s in spares.values()):
            raise SystemExit(f"spare_assign: {name} is a {master}, which no spare cell is")
        for pin, net in connections.items():
            if pin in functions[master]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def resolve(net):
        while net in assigns and net not in driver:
            net = assigns[net]
        return net

    for name in outputs:
        source = resolve(name)
        if source not in driver and source not in inputs:
            raise SystemExit(f"spare_assign: output {name} is driven by {source}, neither gate nor input")
        if source != name:
            loads[source].append(("OUT", name))
    for net in list(loads):
        if net not in driver and net not in inputs:
            raise SystemExit(f"spare_assign: net {net} of the patch has no source")

    # ------------------------------------------------------------------
    # Places: points, gates, then the layout nets taken as inputs
    # ------------------------------------------------------------------

    point_place = {name: layout.place[o["inst"]] for name, o in outputs.items()}
    downstream = defaultdict(set)

    def reach(net, out):
        for gate, _ in loads.get(net, []):
            if gate == "OUT":
                continue
            if out not in downstream[gate]:
                downstream[gate].add(out)
                master, connections = gates[gate]
                for pin, other in connections.items():
                    if pin in functions[master]:
                        reach(other, out)

    for name in outputs:
        source = resolve(name)
        if source in driver:
            gate = driver[source][0]
            downstream[gate].add(name)
            master, connections = gates[gate]
            for pin, other in connections.items():
                if pin in functions[master]:
                    reach(other, name)

    place = {}
    for gate in gates:
        outs = downstream.get(gate) or list(outputs)
        place[gate] = mean([point_place[o] for o in outs])

    def net_pin_places(net):
        found = []
        source = layout.driver.get(net)
        for inst, _ in ([source] if source else []) + layout.loads.get(net, []):
            if inst != "PORT" and inst in layout.place:
                found.append(layout.place[inst])
        return found

    chosen = {}
    input_place = {}
    for name, data in inputs.items():
        users = [place[g] if g != "OUT" else point_place[p] for g, p in loads.get(name, [])]
        if not users:
            continue
        target = mean(users)
        best = None
        for net in data["nets"]:
            for spot in net_pin_places(net):
                if best is None or distance(spot, target) < best[0]:
                    best = (distance(spot, target), net, spot)
        if best is None:
            raise SystemExit(f"spare_assign: no placed pin on the nets of {name}")
        chosen[name] = best[1]
        input_place[name] = best[2]

    def neighbours(gate):
        master, connections = gates[gate]
        spots = []
        for pin, net in connections.items():
            if pin in functions[master]:
                for other, other_pin in loads.get(net, []):
                    spots.append(point_place[other_pin] if other == "OUT" else place[other])
                for name in outputs:
                    if resolve(name) == net and ("OUT", name) not in loads.get(net, []):
                        spots.append(point_place[name])
            elif net in input_place:
                spots.append(input_place[net])
            elif net in driver:
                spots.append(place[driver[net][0]])
        return spots

    for _ in range(RELAX_PASSES):
        for gate in sorted(gates):
            spots = neighbours(gate)
            if spots:
                place[gate] = mean(spots)

    # ------------------------------------------------------------------
    # Spares, scarce types first
    # ------------------------------------------------------------------

    def free_of(function):
        return [s for s, d in spares.items() if d["free"] and d["function"] == function]

    used = {}
    taken = set()
    order = sorted(gates, key=lambda g: (len(free_of(eco_patch.cell_function(gates[g][0]))), g))
    for gate in order:
        function = eco_patch.cell_function(gates[gate][0])
        options = [s for s in free_of(function) if s not in taken]
        if not options:
            raise SystemExit(f"spare_assign: no free spare {function} is left for {gate}")
        best = min(options, key=lambda s: (distance(spares[s]["place"], place[gate]), s))
        used[gate] = best
        taken.add(best)
    for gate in order:
        place.update({g: spares[s]["place"] for g, s in used.items()})
        spots = neighbours(gate)
        if not spots:
            continue
        target = mean(spots)
        function = eco_patch.cell_function(gates[gate][0])
        options = [s for s in free_of(function) if s not in taken] + [used[gate]]
        best = min(options, key=lambda s: (distance(spares[s]["place"], target), s))
        if best != used[gate]:
            taken.discard(used[gate])
            taken.add(best)
            used[gate] = best
    place.update({g: spares[s]["place"] for g, s in used.items()})

    # ------------------------------------------------------------------
    # Inverters and buffers cloned in each cluster that they feed
    # ------------------------------------------------------------------

    # One small inverter that feeds spares in several clusters drives a
    # long net with a slow edge; a copy in each cluster, from the same input,
    # keeps the long wire on the stronger driver of that input
    def cluster(spare):
        return SPARE.match(spare).group(1)

    clones = 0
    for gate in sorted(used):
        master, connections = gates[gate]
        if eco_patch.cell_function(master) not in CLONED:
            continue
        out_pin = next(p for p in connections if p in functions[master])
        net = connections[out_pin]
        groups = defaultdict(list)
        for load, pin in loads.get(net, []):
            if load != "OUT":
                groups[cluster(used[load])].append((load, pin))
        if len(groups) < 2:
            continue
        home = cluster(used[gate])
        for group, members in sorted(groups.items()):
            if group == home:
                continue
            target = mean([place[load] for load, _ in members])
            options = [s for s in free_of(eco_patch.cell_function(master)) if s not in taken]
            if not options:
                break
            spare = min(options, key=lambda s: (cluster(s) != group, distance(spares[s]["place"], target), s))
            clones += 1
            name = f"{gate}_clone_{clones}"
            copy_net = f"{net}_clone_{clones}"
            gates[name] = (master, {p: (copy_net if p == out_pin else n) for p, n in connections.items()})
            used[name] = spare
            taken.add(spare)
            place[name] = spares[spare]["place"]
            for load, pin in members:
                gates[load][1][pin] = copy_net
    if clones:
        driver.clear()
        loads.clear()
        for name, (master, connections) in gates.items():
            for pin, net in connections.items():
                if pin in functions[master]:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        for name in outputs:
            source = resolve(name)
            if source != name:
                loads[source].append(("OUT", name))

    # ------------------------------------------------------------------
    # Check by simulation
    # ------------------------------------------------------------------

    mask = (1 << eco_patch.WIDTH) - 1
    values = {name: int(data["value"], 16) for name, data in inputs.items()}

    def value(net):
        net = resolve(net)
        if net in values:
            return values[net]
        if net not in driver:
            raise SystemExit(f"spare_assign: net {net} has no value")
        gate, pin = driver[net]
        master, connections = gates[gate]
        scope = {p: value(n) for p, n in connections.items() if p not in functions[master]}
        values[net] = eval(functions[master][pin], {}, scope) & mask
        return values[net]

    wrong = [name for name, o in outputs.items() if value(name) != int(o["value"], 16)]
    if wrong:
        raise SystemExit(f"spare_assign: the mapped patch does not give {wrong[:5]} their new values")

    # ------------------------------------------------------------------
    # Patch for the layout and report
    # ------------------------------------------------------------------

    def layout_net(net):
        net = resolve(net)
        if net in chosen:
            return chosen[net]
        for name in outputs:
            if resolve(name) == net and net in driver:
                return f"metal_{name}"
        return f"metal_{net.strip('_')}"

    with open(patch_path, "w") as patch:
        patch.write("# Generated by scripts/spare_assign.py from the mapped patch\n")
        patch.write("set metal_cells {\n")
        for gate in sorted(used, key=lambda g: used[g]):
            patch.write(f"    {{{used[gate]} {spares[used[gate]]['master']} {gate}}}\n")
        patch.write("}\nset metal_connections {\n")
        for gate in sorted(used, key=lambda g: used[g]):
            for pin, net in sorted(gates[gate][1].items()):
                patch.write(f"    {{{used[gate]} {pin} {{{layout_net(net)}}}}}\n")
        patch.write("}\nset metal_rewired {\n")
        for name, o in sorted(outputs.items(), key=lambda item: int(item[0][4:])):
            patch.write(f"    {{{{{o['inst']}}} {o['pin']} {{{layout_net(name)}}}}}\n")
        patch.write("}\n")

    with open(report_path, "w") as report:
        report.write("# Generated by scripts/spare_assign.py: spare cells of the metal-only patch\n")
        totals = defaultdict(lambda: [0, 0])
        for spare, data in spares.items():
            totals[data["master"]][0 if spare in taken else 1] += 1 if data["free"] or spare in taken else 0
        report.write(f"{'master':24s} {'used':>5s} {'free':>5s}\n")
        for master in sorted(totals):
            report.write(f"{master:24s} {totals[master][0]:5d} {totals[master][1]:5d}\n")
        for gate in sorted(used, key=lambda g: used[g]):
            spare = used[gate]
            x, y = spares[spare]["place"]
            nets = " ".join(f"{pin}={layout_net(net)}" for pin, net in sorted(gates[gate][1].items()))
            report.write(f"used {spare} {spares[spare]['master']} {x} {y} {nets}\n")
        for spare in sorted(spares):
            if spares[spare]["free"] and spare not in taken:
                x, y = spares[spare]["place"]
                report.write(f"free {spare} {spares[spare]['master']} {x} {y}\n")
        for name, o in sorted(outputs.items(), key=lambda item: int(item[0][4:])):
            report.write(f"rewired {o['inst']} {o['pin']} {layout_net(name)}\n")
    print(f"spares_used {len(taken)}")
    print(f"clones {clones}")
    print(f"points_rewired {len(outputs)}")


if __name__ == "__main__":
    main()
