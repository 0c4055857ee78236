#!/usr/bin/env python3
# ==============================================================================
# socket_def.py          Routed DEF without the macros of some masters
# ==============================================================================
"""Write a routed DEF again without the instances of some masters.

usage: socket_def.py ROUTED_DEF OUTPUT_DEF MASTER [MASTER ...]

Every component of a named master is left out, and so is each connection
to one in the nets. The die, rows, pins, other cells and wiring stay as
they are, so that a layout with other macros can be held to this one's
socket by a tool that reads the start with its own macro views.
"""

import re
import sys


def main(source, target, masters):
    text = open(source).read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, tail = rest.split("\nEND COMPONENTS\n", 1)
    count_line, body = components.split("\n", 1)
    kept, dropped = [], []
    for entry in re.split(r"(?<=;)\n", body):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if match and match.group(2) in masters:
            dropped.append(match.group(1))
        else:
            kept.append(entry)
    if not dropped:
        sys.exit(f"socket_def: no instance of {' '.join(masters)} in {source}")
    names = "|".join(re.escape(name) for name in dropped)
    tail, count = re.subn(rf" \( (?:{names}) \S+ \)", "", tail)
    out = f"{head}\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + f"\nEND COMPONENTS\n{tail}"
    open(target, "w").write(out)
    print(f"socket_def: {len(dropped)} instances and {count} connections left out, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: socket_def.py ROUTED_DEF OUTPUT_DEF MASTER [MASTER ...]")
    main(sys.argv[1], sys.argv[2], set(sys.argv[3:]))
