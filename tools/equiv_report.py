#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold an equivalence report to a pass that left out physical cells alone.")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--dropped", nargs="+", required=True, help="cells that may be dropped, such as fill and taps")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    failures = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        failures.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}")

    # DROPPED INSTANCES
    # The checker drops instances that have no logic. Only fill, decap and
    # tap cells of the netlist may be among them, and none of the reference.
    physical = 0
    instance = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
    with open(args.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in args.dropped:
                physical += 1
    counted = report.get("counted", {})
    dropped = counted.get("instances_dropped", [None, None])
    if dropped != [0, physical]:
        failures.append(f"instances dropped {dropped}, expected [0, {physical}] (fill, decap and tap cells)")

    compare = report.get("comparison", {})
    resources = report.get("resources", {})
    print(f"equivalence: {report['designs'][1]['top']} {report.get('verdict')}, "
          f"{compare.get('compare_points_compared')} compare points, "
          f"{counted.get('outputs_compared')} output bits, {counted.get('box_pins_compared')} box pins, "
          f"{dropped[1]} cells dropped against {physical} fill and tap cells, {resources.get('wall_s', 0):.0f} s")
    print(f"claim: {report.get('claim')}")
    for failure in failures:
        print(f"equivalence: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
