#!/usr/bin/env python3
# ==============================================================================
# generate.py            Trunk report without its SRAM gates at SS
# ==============================================================================

import sys

DROPPED = "[sram func slow]"


def main(source, target, gates=None):
    with open(source) as handle:
        lines = handle.read().splitlines()
    if DROPPED not in lines:
        sys.exit(f"no section {DROPPED} in {source}")

    # The slow SRAM gate section goes as a whole, up to the next section
    start = lines.index(DROPPED)
    end = start + 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    lines = lines[:start] + lines[end:]

    # The fast section loses one gate's row
    fast = lines.index("[sram func fast]")
    del lines[fast + 2]

    # Given a count, the [gates] section claims that many SRAM gates
    if gates is not None:
        rows = [number for number, line in enumerate(lines) if line.startswith("sram_gates ")]
        if len(rows) != 1:
            sys.exit(f"no single sram_gates row in {source}")
        lines[rows[0]] = f"sram_gates {gates}"

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
