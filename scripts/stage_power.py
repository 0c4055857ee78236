#!/usr/bin/env python3
# ==============================================================================
# stage_power.py         Power summary of one layout stage
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MIN_ANNOTATED = 95.0
TEXT_KEYS     = ("database", "sdc", "vcd", "clocks", "parasitics")
NUMBER_KEYS   = ("pins", "annotated", "macros", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw")
COMMON_KEYS   = ("database", "sdc", "clocks", "parasitics", "macros")
STAMP         = re.compile(rb"^#(\d+)\s*$", re.M)


class StageError(Exception):
    pass


def read_part(path):
    if not Path(path).is_file():
        raise StageError(f"no power report {path}")
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if len(words) != 2 or words[0] not in TEXT_KEYS + NUMBER_KEYS:
            raise StageError(f"{path}:{number}: line not understood: {line!r}")
        values[words[0]] = words[1].strip()
    missing = [key for key in TEXT_KEYS + NUMBER_KEYS if key not in values]
    if missing:
        raise StageError(f"{path}: no {', '.join(missing)}")
    try:
        for key in NUMBER_KEYS:
            values[key] = float(values[key])
    except ValueError as error:
        raise StageError(f"{path}: {error}")
    if values["pins"] <= 0:
        raise StageError(f"{path}: no pins")
    values["annotated_pct"] = 100.0 * values["annotated"] / values["pins"]
    values["cell_mw"] = values["sequential_mw"] + values["combinational_mw"] + values["clock_mw"]
    return values


# Lines of the splitter: "FILE: START to END (1 ps)"
def read_windows(path, count):
    if not Path(path).is_file():
        raise StageError(f"no window list {path}")
    windows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[2] != "to" or words[4:] != ["(1", "ps)"]:
            raise StageError(f"{path}:{number}: line not understood: {line!r}")
        windows.append((words[0].rstrip(":"), int(words[1]) / 1000.0, int(words[3]) / 1000.0))
    if len(windows) != count:
        raise StageError(f"{path}: {len(windows)} windows, {count} expected")
    return windows


# The whole dump takes gigabytes, so only its header, first stamp and tail
# are read
def span(path):
    if not Path(path).is_file():
        raise StageError(f"no workload dump {path}")
    with open(path, "rb") as dump:
        header = []
        for line in dump:
            header.append(line.strip())
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise StageError(f"{path}: no $enddefinitions, not a VCD")
        if b"$timescale 1 ps $end" not in header[:10]:
            raise StageError(f"{path}: time scale is not 1 ps")
        first = None
        for line in dump:
            first = STAMP.match(line)
            if first:
                break
        size = dump.seek(0, 2)
        dump.seek(max(0, size - (1 << 20)))
        last = STAMP.findall(dump.read())
    if not first or not last:
        raise StageError(f"{path}: no time stamps")
    start, end = int(first.group(1)), int(last[-1])
    if end <= start:
        raise StageError(f"{path}: empty workload")
    print(f"{path}: {start} to {end} (1 ps)")


def summary(args):
    ((dump, workload_start, workload_end),) = read_windows(args.span, 1)
    (_, load_start, load_end), (_, idle_start, idle_end) = read_windows(args.windows, 2)
    parts = {"workload": read_part(args.workload), "load": read_part(args.load), "idle": read_part(args.idle)}
    workload, load, idle = parts["workload"], parts["load"], parts["idle"]

    if Path(dump).resolve() != Path(workload["vcd"]).resolve():
        raise StageError(f"{args.span} spans {dump}, but {args.workload} reads {workload['vcd']}")

    # A stage that the flow writes again during the run leaves the netlist
    # and reports out of step
    database, netlist = Path(workload["database"]), Path(args.netlist)
    for path in (database, netlist):
        if not path.is_file():
            raise StageError(f"no {path}")
    if database.stat().st_mtime > netlist.stat().st_mtime:
        raise StageError(f"{database} is newer than {netlist}")
    for name in ("workload", "load", "idle"):
        if Path(getattr(args, name)).stat().st_mtime < netlist.stat().st_mtime:
            raise StageError(f"the {name} report is older than {netlist}")
    for key in COMMON_KEYS:
        if len({str(part[key]) for part in parts.values()}) != 1:
            raise StageError(f"the three reports differ in {key}")
    for name, part in parts.items():
        if part["annotated_pct"] < MIN_ANNOTATED:
            raise StageError(f"{name} activity annotates {part['annotated_pct']:.1f}% of pins, "
                             f"under {MIN_ANNOTATED:.0f}%")
        if part["cell_mw"] <= 0.0:
            raise StageError(f"no standard cell power in the {name} report")
    if workload["macros"] < 1 or workload["macro_mw"] <= 0.0:
        raise StageError("no macro power in the workload report")

    macro_signoff = workload["macro_mw"] + workload["macros"] * args.sram_mw
    ratio = 100.0 * idle["cell_mw"] / load["cell_mw"]

    rows = [
        ("variant", args.variant),
        ("stage", Path(workload["database"]).name),
        ("database", workload["database"]),
        ("netlist", args.netlist),
        ("sdc", workload["sdc"]),
        ("rtl_windows", f"{args.rtl_log} ({args.rtl})"),
        ("bench", args.bench),
        ("workload_vcd", f"{workload['vcd']} (removed after reading)"),
        ("load_vcd", load["vcd"]),
        ("idle_vcd", idle["vcd"]),
        ("corner", "typical"),
        ("clocks", workload["clocks"]),
        ("parasitics", workload["parasitics"]),
        ("workload_window_ns", f"{workload_start:.3f} {workload_end:.3f}"),
        ("load_window_ns", f"{load_start:.3f} {load_end:.3f}"),
        ("idle_window_ns", f"{idle_start:.3f} {idle_end:.3f}"),
        ("workload_annotated", f"{workload['annotated_pct']:.1f}% of {workload['pins']:.0f} pins"),
        ("load_annotated", f"{load['annotated_pct']:.1f}% of {load['pins']:.0f} pins"),
        ("idle_annotated", f"{idle['annotated_pct']:.1f}% of {idle['pins']:.0f} pins"),
        ("macros", f"{workload['macros']:.0f}"),
        ("total_mw", f"{workload['cell_mw'] + macro_signoff:.3f}"),
        ("cell_mw", f"{workload['cell_mw']:.3f}"),
        ("sequential_mw", f"{workload['sequential_mw']:.3f}"),
        ("combinational_mw", f"{workload['combinational_mw']:.3f}"),
        ("clock_mw", f"{workload['clock_mw']:.3f}"),
        ("macro_liberty_mw", f"{workload['macro_mw']:.3f}"),
        ("macro_signoff_mw", f"{macro_signoff:.3f} ({args.sram_mw:.1f} added to each)"),
        ("load_cell_mw", f"{load['cell_mw']:.3f}"),
        ("idle_cell_mw", f"{idle['cell_mw']:.3f}"),
        ("idle_load_pct", f"{ratio:.1f}"),
    ]
    text = "".join(f"{key:<20} {value}\n" for key, value in rows)
    Path(args.result).parent.mkdir(parents=True, exist_ok=True)
    Path(args.result).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Power summary of one layout stage")
    commands = parser.add_subparsers(dest="command", required=True)

    span_command = commands.add_parser("span", help="first and last time of a dump")
    span_command.add_argument("dump")

    summary_command = commands.add_parser("summary", help="result of the stage")
    summary_command.add_argument("span", help="span of the whole workload")
    summary_command.add_argument("windows", help="window list of the splitter")
    summary_command.add_argument("workload", help="report of the whole workload")
    summary_command.add_argument("load", help="report of the load window")
    summary_command.add_argument("idle", help="report of the idle window")
    summary_command.add_argument("result")
    summary_command.add_argument("--sram-mw", type=float, required=True, help="added to each macro")
    summary_command.add_argument("--variant", required=True)
    summary_command.add_argument("--netlist", required=True)
    summary_command.add_argument("--rtl", required=True)
    summary_command.add_argument("--rtl-log", required=True)
    summary_command.add_argument("--bench", required=True)

    args = parser.parse_args()
    try:
        if args.command == "span":
            span(args.dump)
        else:
            summary(args)
    except StageError as error:
        print(f"STAGE POWER FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
