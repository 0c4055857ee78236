#!/usr/bin/env python3
# ==============================================================================
# generate.py            Trunk report without a section and a window
# ==============================================================================

import sys

DROPPED = "[enable func fast]"


def main(source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()

    # The fast enable section goes as a whole, up to the next section
    start = lines.index(DROPPED)
    end = start + 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    lines = lines[:start] + lines[end:]

    # The search row of the first latency section loses its last two columns
    for number, line in enumerate(lines):
        if line.startswith("search "):
            lines[number] = " ".join(line.split()[:-2])
            break
    else:
        sys.exit(f"no search row in {source}")

    # The idle slot loses its window
    kept = [line for line in lines if not line.startswith("idle_window_ns ")]
    if len(kept) == len(lines):
        sys.exit(f"no idle window in {source}")
    lines = kept

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
