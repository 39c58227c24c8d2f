#!/usr/bin/env python3
"""Fail a level's last flow stage on negative slack or router markers not listed in signoff/pending."""

import argparse
import re
import sys
from pathlib import Path


def listed_items(pending, level, stage):
    items = set()
    if pending.exists():
        for line in pending.read_text().splitlines():
            match = re.match(rf"^flow\.{level}\.{stage}\.(\S+)", line)
            if match:
                items.add(match.group(1))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", help="the level's name in signoff/pending, such as a speed grade's fold_lane_1600 (default LEVEL)")
    arguments = parser.parse_args()

    reports = Path(arguments.build) / arguments.level / "reports"
    level_name = arguments.name or arguments.level
    listed = listed_items(Path(arguments.pending), level_name, arguments.stage)
    results = []

    # SLACK
    slack_report = reports / f"{arguments.stage}_slack.rpt"
    if not slack_report.exists():
        print(f"FAIL  report      {slack_report} is missing")
        return 1
    slacks = {}
    for line in slack_report.read_text().splitlines():
        match = re.match(r"^worst slack (max|min)(?: (\S+))? (-?[0-9.]+)$", line.strip())
        if match:
            side, corner, value = match.groups()
            name = "setup" if side == "max" else "hold"
            key = f"{name}_{corner}" if corner else name
            slacks[key] = float(value)
    if not slacks:
        print(f"FAIL  report      no slack lines in {slack_report}")
        return 1
    for key, value in slacks.items():
        results.append((key, value >= 0.0, f"{value:+.1f} ps"))

    # ROUTER MARKERS
    if arguments.stage == "route":
        wire_report = reports / "route_wire.rpt"
        text = wire_report.read_text() if wire_report.exists() else ""
        match = re.search(r"^router_violations (\d+)$", text, re.M)
        if not match:
            print(f"FAIL  report      no router_violations line in {wire_report}")
            return 1
        markers = int(match.group(1))
        results.append(("router_violations", markers == 0, f"{markers} markers"))

    failures = 0
    for key, passed, text in results:
        if passed and key not in listed:
            verdict = "PASS"
        elif not passed and key in listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failures += 1
            if passed:
                text += " (listed in signoff/pending but passes)"
        print(f"{verdict:5} {key:18} {text}")
    print(f"check_results {level_name} {arguments.stage}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
