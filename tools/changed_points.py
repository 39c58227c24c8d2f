#!/usr/bin/env python3
"""List the registers whose next state differs, from the equivalence checker's report of two netlists."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # The comparison stops at the first difference and then lists every
    # point that differs. A list that is cut short or leaves a point
    # undecided is no list.
    report = json.loads(Path(arguments.report).read_text())
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if report.get("verdict") != "NOT-EQUIVALENT":
        print(f"changed_points: verdict {report.get('verdict')}, expected a difference")
        return 1
    if diagnosis.get("undecided", 1) != 0 or not failing or len(failing) != diagnosis.get("failing_found"):
        print("changed_points: the list of differing points is incomplete")
        return 1
    registers = []
    for entry in failing:
        match = re.match(r"^(.*):data$", entry.get("candidate", ""))
        if not match or entry.get("golden") != entry.get("candidate"):
            print(f"changed_points: {entry} is not a register input with one name in both netlists")
            return 1
        registers.append(match.group(1))
    Path(arguments.output).write_text("".join(f"{name}\n" for name in registers))
    print(f"changed_points: {len(registers)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
