#!/usr/bin/env python3
"""Port by port difference of the timing models against the routed block.

Reads the parts that flow/model_slack.tcl writes for each mode and corner
(MODE_CORNER_routed_ports.txt and MODE_CORNER_model_ports.txt: group, port,
setup slack, hold slack in ps) and prints, for each mode, corner and side,
the port where the model reads most optimistic (model slack above the
routed block's) and the one where it reads most pessimistic. A port found
in one view only, or a line that can't be read, stops the report.
"""

import sys
from pathlib import Path


def read_part(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"MODEL PORTS FAILED: {path}:{number} can't be read: {line}")
        group, port, setup, hold = fields
        values = []
        for value in (setup, hold):
            if value == "-":
                values.append(None)
                continue
            try:
                values.append(float(value))
            except ValueError:
                sys.exit(f"MODEL PORTS FAILED: {path}:{number} can't be read: {line}")
        ports[port] = (group, values)
    if not ports:
        sys.exit(f"MODEL PORTS FAILED: {path} holds no port")
    return ports


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: model_ports.py PARTS_DIR 'MODES' 'CORNERS'")
    parts = Path(sys.argv[1])
    row = "{:<6} {:<6} {:<6} {:>8} {:<26} {:>8} {:<26}"
    print(row.format("mode", "corner", "side", "optimist", "port", "pessim", "port"))
    for mode in sys.argv[2].split():
        for corner in sys.argv[3].split():
            routed = read_part(parts / f"{mode}_{corner}_routed_ports.txt")
            model = read_part(parts / f"{mode}_{corner}_model_ports.txt")
            if set(routed) != set(model):
                only = sorted(set(routed) ^ set(model))
                sys.exit(f"MODEL PORTS FAILED: {mode} {corner}: ports in one view only: {' '.join(only[:5])}")
            for index, side in enumerate(("setup", "hold")):
                differences = []
                for port, (group, values) in routed.items():
                    routed_slack = values[index]
                    model_slack = model[port][1][index]
                    if routed_slack is None and model_slack is None:
                        continue
                    if routed_slack is None or model_slack is None:
                        sys.exit(f"MODEL PORTS FAILED: {mode} {corner} {side}: {port} is timed in one view only")
                    differences.append((model_slack - routed_slack, port))
                if not differences:
                    sys.exit(f"MODEL PORTS FAILED: {mode} {corner} {side}: no port is timed")
                high = max(differences)
                low = min(differences)
                print(row.format(mode, corner, side, f"{high[0]:+.1f}", high[1], f"{low[0]:+.1f}", low[1]))


if __name__ == "__main__":
    main()
