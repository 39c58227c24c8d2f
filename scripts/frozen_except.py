#!/usr/bin/env python3
"""Write, or check, the except list of a sign-off configuration's [frozen] table from a stage's list of removed cells."""

import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^except = \[\n(?:  \"[^\"\n]*\",?\n)*\]$", re.M)


def names_of(path):
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit(f"FAIL  frozen except: {path} lists no cell")
    return sorted(names)


def block_of(names):
    return "except = [\n" + ",\n".join(f'  "{name}"' for name in names) + "\n]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", type=Path, help="the stage's list of removed cells, one a line")
    parser.add_argument("config", type=Path, help="sign-off configuration with one except list")
    parser.add_argument("--check", action="store_true", help="fail where the configuration's list differs")
    arguments = parser.parse_args()

    names = names_of(arguments.removed)
    text = arguments.config.read_text()
    found = BLOCK.findall(text)
    if len(found) != 1:
        print(f"FAIL  frozen except: {arguments.config} has {len(found)} except lists, not one")
        return 1
    wanted = block_of(names)
    if arguments.check:
        listed = re.findall(r'"([^"]*)"', found[0])
        if listed != names:
            extra = sorted(set(listed) - set(names))
            missing = sorted(set(names) - set(listed))
            print(f"FAIL  frozen except: {arguments.config} lists {len(listed)} cells, the stage removed {len(names)}"
                  f" ({len(missing)} not listed, {len(extra)} listed but kept)")
            return 1
        print(f"PASS  frozen except: {arguments.config} lists the {len(names)} cells that the stage removed")
        return 0
    arguments.config.write_text(text.replace(found[0], wanted))
    print(f"frozen except: {len(names)} cells written to {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
