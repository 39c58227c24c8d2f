#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a short excerpt of a sign-off run for runs/.")
    parser.add_argument("folder", help="the run's --out folder, with report.json")
    parser.add_argument("--title", required=True, help="first line: which run, commit and command")
    parser.add_argument("--items", nargs="*", default=["goals", "frozen", "slack", "electrical", "ir", "power"],
                        help="checks whose items follow the check lines")
    parser.add_argument("--mode", default="func", help="mode whose slack and slew items are kept")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    report = json.loads((Path(args.folder) / "report.json").read_text())
    lines = [args.title + " Written by scripts/signoff_excerpt.py from the run's report.json, notes left out.", ""]

    # CHECK LINES
    # A check that ran gives its items passed; one that had nothing to judge
    # gives its reason.
    checks = report["checks"]
    counts = {}
    for name, check in sorted(checks.items(), key=lambda entry: entry[1].get("seconds", 0.0)):
        status = check["status"].upper()
        counts.setdefault(status, []).append(name)
        items = check.get("items", [])
        if items:
            passed = sum(item["status"] == "pass" for item in items)
            text = f"{passed} of {len(items)} items passed, {check.get('seconds', 0.0):.0f} s"
        else:
            text = (check.get("notes") or [""])[0]
        lines.append(f"{status:5} {name:12} {text}".rstrip())
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item['text']}")
    if "verdict" not in report:
        sys.exit(f"signoff_excerpt: no verdict in {args.folder}/report.json")
    passed = len(counts.get("PASS", []))
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}: {passed} passed; not applicable: {', '.join(counts.get('N/A', []))}"
                 + (f"; failed: {', '.join(counts.get('FAIL', []) + counts.get('ERROR', []))}" if counts.get("FAIL") or counts.get("ERROR") else ""))

    # ITEMS
    for name in args.items:
        if name not in checks:
            sys.exit(f"signoff_excerpt: no check {name} in {args.folder}/report.json")
        items = checks[name].get("items", [])
        if name in ("slack", "electrical"):
            items = [item for item in items if f"/{args.mode}/" in item["name"]]
        lines.append(f"{name}:")
        for item in items:
            lines.append(f"  {item['status'].upper():5} {item['name']}: {item['text']}")

    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
