#!/usr/bin/env python3
"""Bad cases of make pause-edge: two copies of the mended symbol control,
each with one change. clear: at a BOUNDARY_ERRORS clear the count leaves
out a delayed strobe that closes the symbol opening at a pause's end.
restart: a delayed strobe at a FIFO restart waits behind the symbol that
waits, which the restart drops. Usage: generate.py <bcc_symbol_ctrl.sv> <out dir>"""
import os
import sys

CHANGES = {
    "clear": ("boundary_errors <= {15'd0, replace_error} + {15'd0, cut_short}\n"
              "                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | strobe_beyond};",
              "boundary_errors <= {15'd0, replace_error} + {15'd0, cut_short}\n"
              "                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout};"),
    "restart": ("assign pause_opens   = pause_ended & next_valid;",
                "assign pause_opens   = cut_short & next_valid;"),
}


def main():
    source, out_dir = sys.argv[1], sys.argv[2]
    text = open(source).read()
    for name, (old, new) in CHANGES.items():
        if text.count(old) != 1:
            sys.exit(f"generate.py: the {name} change finds {text.count(old)} places in {source}, not 1")
        os.makedirs(os.path.join(out_dir, name), exist_ok=True)
        with open(os.path.join(out_dir, name, "bcc_symbol_ctrl.sv"), "w") as out:
            out.write(text.replace(old, new))


if __name__ == "__main__":
    main()
