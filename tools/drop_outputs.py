#!/usr/bin/env python3
# ==============================================================================
# drop_outputs.py        Turn output ports of a netlist into wires
# ==============================================================================

import re
import sys


def drop_outputs(text, top, ports):
    start = text.index(f"module {top} ")
    end = text.index("endmodule", start)
    body = text[start:end]

    header_end = body.index(");")
    header = body[:header_end]
    for port in ports:
        header = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,", "", header)
        header = re.sub(r",\s*\b" + re.escape(port) + r"\b\s*$", "", header)
        body_rest = body[header_end:]
        body_rest, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;",
                                   lambda match: f"wire {match.group(1) or ''}{port};", body_rest)
        if count != 1:
            sys.exit(f"output {port} not declared in {top}")
        body = header + body_rest
        header_end = len(header)

    return text[:start] + body + text[end:]


def main():
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    text = drop_outputs(text, top, sys.argv[4:])
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
