#!/usr/bin/env python3
# ==============================================================================
# idle_power.py          Idle slot against load cell power check
# ==============================================================================

import sys
from pathlib import Path

LIMIT_PCT      = 18.0
MIN_ANNOTATED  = 95.0
MIN_WINDOW_NS  = 1000.0
PART_KEYS      = ("vcd", "pins", "annotated", "macros", "sequential_mw", "combinational_mw",
                  "clock_mw", "macro_mw", "cell_mw")

CORNERS        = {"typical": "at the typical corner", "slow": "at SS, 0.63 V, 100 C"}

USAGE = "usage: idle_power.py WINDOWS.txt LOAD.part IDLE.part RESULT.txt [typical|slow]"


class CheckError(Exception):
    pass


def read_part(path):
    if not Path(path).is_file():
        raise CheckError(f"no power report {path}")
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in PART_KEYS:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
        values[words[0]] = words[1]
    missing = [key for key in PART_KEYS if key not in values]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    try:
        for key in PART_KEYS[1:]:
            values[key] = float(values[key])
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    if values["pins"] <= 0:
        raise CheckError(f"{path}: no pins")
    values["annotated_pct"] = 100.0 * values["annotated"] / values["pins"]
    return values


# Lines of the splitter: "FILE: START to END (1 ps)"
def read_windows(path):
    if not Path(path).is_file():
        raise CheckError(f"no window list {path}")
    windows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[2] != "to" or words[4:] != ["(1", "ps)"]:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
        windows.append((int(words[1]) / 1000.0, int(words[3]) / 1000.0))
    if len(windows) != 2:
        raise CheckError(f"{path}: {len(windows)} windows, 2 expected")
    return windows


def check(windows_file, load_file, idle_file, result_file, corner="typical"):
    if corner not in CORNERS:
        raise CheckError(f"unknown corner {corner!r}")
    (load_start, load_end), (idle_start, idle_end) = read_windows(windows_file)
    load = read_part(load_file)
    idle = read_part(idle_file)

    lines = [
        f"corner              {corner}",
        f"load_window_ns      {load_start:.3f} {load_end:.3f}",
        f"idle_window_ns      {idle_start:.3f} {idle_end:.3f}",
        f"load_annotated_pct  {load['annotated_pct']:.1f}",
        f"idle_annotated_pct  {idle['annotated_pct']:.1f}",
        f"macros_excluded     {load['macros']:.0f}",
        f"load_cell_mw        {load['cell_mw']:.3f}",
        f"idle_cell_mw        {idle['cell_mw']:.3f}",
    ]

    faults = []
    load_length = load_end - load_start
    idle_length = idle_end - idle_start
    if min(load_length, idle_length) < MIN_WINDOW_NS:
        faults.append(f"windows of {load_length:.1f} and {idle_length:.1f} ns, under {MIN_WINDOW_NS:.0f} ns")
    if abs(load_length - idle_length) > 0.01 * idle_length:
        faults.append(f"windows of {load_length:.1f} and {idle_length:.1f} ns differ")
    for name, part in (("load", load), ("idle", idle)):
        if part["annotated_pct"] < MIN_ANNOTATED:
            faults.append(f"{name} activity annotates {part['annotated_pct']:.1f}% of pins, under {MIN_ANNOTATED:.0f}%")
    if load["cell_mw"] <= 0.0:
        faults.append("no cell power under load")

    ratio = 100.0 * idle["cell_mw"] / load["cell_mw"] if load["cell_mw"] > 0.0 else float("inf")
    lines.append(f"idle_load_pct       {ratio:.1f}")
    lines.append(f"limit_pct           {LIMIT_PCT:.1f}")
    if ratio > LIMIT_PCT:
        faults.append(f"idle {ratio:.1f}% of load, limit {LIMIT_PCT:.1f}%")

    if faults:
        lines.append(f"CHECK idle-power FAIL {CORNERS[corner]}: {'; '.join(faults)}")
    else:
        lines.append(f"CHECK idle-power PASS {CORNERS[corner]}: idle {ratio:.1f}% of load, limit {LIMIT_PCT:.1f}%")
    Path(result_file).parent.mkdir(parents=True, exist_ok=True)
    Path(result_file).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main(argv):
    if len(argv) not in (4, 5):
        print(USAGE)
        print("CHECK idle-power FAIL bad arguments")
        return 2
    try:
        return check(*argv)
    except CheckError as error:
        print(f"CHECK idle-power FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
