#!/usr/bin/env python3
# ==============================================================================
# eco_points.py          Differing points from an eqcheck report
# ==============================================================================
"""usage: eco_points.py REPORT_JSON OLD_POINTS OUT_POINTS [COUNTEREXAMPLES]

Reads the report of eqcheck with registers paired, between the new
synthesized netlist and the patched layout, and writes the points that
differ, one "instance pin" a line, after those of OLD_POINTS. With
COUNTEREXAMPLES, each failing point's values of registers, SRAM outputs and
input ports are appended to that file, one JSON object a line. Exit 0 when
the designs are equivalent, 1 when points were added, 2 on anything else.
"""

import json
import sys

PIN_OF_POINT = {"data": "D"}


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as report_file:
        report = json.load(report_file)
    with open(sys.argv[2]) as old_file:
        points = [line.strip() for line in old_file if line.strip()]

    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        print("eco_points: equivalent")
        return 0
    failing = report.get("diagnosis", {}).get("failing", [])
    if verdict != "NOT-EQUIVALENT" or not failing:
        print(f"eco_points: no usable verdict ({verdict}): {report.get('why')}")
        return 2

    added = 0
    for entry in failing:
        name = entry["golden"]
        if ":" in name:
            register, kind = name.rsplit(":", 1)
            if kind not in PIN_OF_POINT:
                print(f"eco_points: point {name} is not a register input that a patch can take")
                return 2
            line = f"{register} {PIN_OF_POINT[kind]}"
        else:
            line = f"{name} PORT"
        if line in points:
            print(f"eco_points: {line} differs although the patch already forces it")
            return 2
        points.append(line)
        added += 1

    with open(sys.argv[3], "w") as out:
        out.write("".join(point + "\n" for point in points))
    if len(sys.argv) == 5:
        witnesses = {d.get("golden"): d.get("witness", {})
                     for d in report.get("comparison", {}).get("differences", [])}
        with open(sys.argv[4], "a") as out:
            for entry in failing:
                ports = {k: v for k, v in witnesses.get(entry["golden"], {}).items() if not k.startswith("$")}
                out.write(json.dumps({"point": entry["golden"], "leaves": entry.get("leaves", {}),
                                      "ports": ports}, sort_keys=True) + "\n")
    print(f"eco_points: {added} points added")
    return 1


if __name__ == "__main__":
    sys.exit(main())
