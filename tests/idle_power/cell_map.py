#!/usr/bin/env python3
# ==============================================================================
# cell_map.py            LVT and SLVT cell wrappers around RVT models
# ==============================================================================

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
FLAVOURS = ("L", "SL")


def wrappers(text):
    for name, ports, body in MODULE.findall(text):
        ports = [port.strip() for port in ports.split(",")]
        declarations = [f"    {direction} {names.strip()};" for direction, names in DIRECTION.findall(body)]
        connections = ", ".join(f".{port}({port})" for port in ports)
        for flavour in FLAVOURS:
            yield "\n".join([
                f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});",
                *declarations,
                f"    {name}_ASAP7_75t_R rvt ({connections});",
                "endmodule\n",
            ])


def main(model_dir, target):
    # Only the kit's RVT models are functional, and the other flavours share
    # their logic and pin names
    models = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        sys.exit(f"no RVT cell models in {model_dir}")
    modules = [module for model in models for module in wrappers(model.read_text())]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("`timescale 1ns/10ps\n\n" + "\n".join(modules))
    print(f"{len(modules)} wrappers from {len(models)} models")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
