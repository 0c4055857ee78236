#!/usr/bin/env python3
# ==============================================================================
# vt_cells.py            LVT and SLVT cell models from the RVT ones
# ==============================================================================

import re
import sys
from pathlib import Path

VT_TAGS = ("L", "SL")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def wrapper(base, tag, ports, body):
    direction = {}
    for kind, names in DECLARATION.findall(body):
        for name in names.split(","):
            direction[name.strip()] = kind
    missing = [port for port in ports if port not in direction]
    if missing:
        sys.exit(f"{base}_ASAP7_75t_R: no direction for {', '.join(missing)}")

    lines = [f"module {base}_ASAP7_75t_{tag} ({', '.join(ports)});"]
    lines += [f"    {direction[port]} {port};" for port in ports]
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"    {base}_ASAP7_75t_R rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main(kit_dir, target):
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no RVT cell models in {kit_dir}")

    modules = []
    for source in sources:
        for base, ports, body in MODULE.findall(source.read_text()):
            ports = [port.strip() for port in ports.split(",")]
            modules += [wrapper(base, tag, ports, body) for tag in VT_TAGS]

    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(modules) + "\n")
    print(f"{len(modules)} cell models written to {target}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
