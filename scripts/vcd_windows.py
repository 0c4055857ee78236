#!/usr/bin/env python3
# ==============================================================================
# vcd_windows.py         Split a paused VCD into one file a window
# ==============================================================================

import sys

USAGE = "usage: vcd_windows.py DUMP.vcd WINDOW.vcd..."


def split(source, targets):
    with open(source) as dump:
        header = []
        for line in dump:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"{source}: no $enddefinitions, not a VCD")

        # Each window opens with a full value dump ($dumpvars or $dumpon) and
        # closes at the time stamp before $dumpoff, whose X values are dropped
        windows = []
        output = None
        stamp = None
        for line in dump:
            word = line.strip()
            if word.startswith("#"):
                stamp = word
                if output:
                    output.write(line)
            elif word in ("$dumpvars", "$dumpon"):
                if output or stamp is None:
                    sys.exit(f"{source}: {word} inside a window or before any time")
                if len(windows) == len(targets):
                    sys.exit(f"{source}: more than {len(targets)} windows")
                output = open(targets[len(windows)], "w")
                output.writelines(header)
                output.write(f"{stamp}\n$dumpvars\n")
                windows.append([int(stamp[1:]), None])
            elif word == "$dumpoff":
                if output:
                    output.close()
                    output = None
                    windows[-1][1] = int(stamp[1:])
            elif output:
                output.write(line)

    if output:
        output.close()
        windows[-1][1] = int(stamp[1:])
    if len(windows) != len(targets):
        sys.exit(f"{source}: {len(windows)} windows, {len(targets)} expected")
    for target, (start, end) in zip(targets, windows):
        if end <= start:
            sys.exit(f"{source}: window {target} is empty")
        print(f"{target}: {start} to {end} ({header_timescale(header)})")


def header_timescale(header):
    text = " ".join(line.strip() for line in header)
    if "$timescale" not in text:
        return "no timescale"
    return text.split("$timescale", 1)[1].split("$end", 1)[0].strip()


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    split(sys.argv[1], sys.argv[2:])
