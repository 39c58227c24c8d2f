#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs of its top module turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # TOP MODULE
    header = re.search(r"^module\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_outputs: module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_outputs: {args.top} has no port {port}")
        names.remove(port)

        # the declaration stays, as a wire
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is not declared once as an output of {args.top}")

    start = text[:header.start()] + "module " + args.top + " (" + ",\n    ".join(names) + ");"
    with open(args.out, "w") as handle:
        handle.write(start + body + text[end:])


if __name__ == "__main__":
    main()
