#!/usr/bin/env python3
"""Copy a routed netlist without its physical cells (fill, decap, taps)."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", nargs="+", required=True, help="masters to leave out")
    args = parser.parse_args()

    physical = set(args.cells)
    start = re.compile(r"^\s*(\S+)\s+\S")
    removed = collections.Counter()
    skipping = False
    kept = []
    with open(args.netlist) as source:
        for line in source:
            if not skipping:
                match = start.match(line)
                if match and match.group(1) in physical:
                    removed[match.group(1)] += 1
                    skipping = True
            if skipping:
                if ";" in line:
                    skipping = False
                continue
            kept.append(line)
    if skipping:
        sys.exit(f"logic_netlist: {args.netlist} ends inside an instance")

    with open(args.output, "w") as output:
        output.writelines(kept)
    print(f"{args.output}: {sum(removed.values())} physical cells left out "
          f"({', '.join(f'{name} {count}' for name, count in sorted(removed.items()))})")


if __name__ == "__main__":
    main()
