#!/usr/bin/env python3
import argparse
import json
import re
import sys


# UNREAD SPARES
# A spare cell is dead while no pin reads its output but the inputs of other
# dead spares, and no port takes it. Outputs are the kit's Y and, on tie
# cells, H and L.
def dead_spares(netlist, prefix):
    text = open(netlist).read()
    body = text[text.index(");") + 2:] if ");" in text else text
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(1).split(","))
    instances = {}
    readers = {}
    cell = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in cell.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        outputs = []
        for pin_name, net in pin.findall(connections):
            if not net:
                continue
            if pin_name in ("Y", "H", "L", "QN", "Q", "CON", "SN", "GCLK"):
                outputs.append(net)
            else:
                readers.setdefault(net, set()).add(name)
        instances[name] = outputs
    spares = {name for name in instances if name.lstrip("\\").startswith(prefix)}
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in spares - dead:
            if all(net not in ports and readers.get(net, set()) <= dead for net in instances[name]):
                dead.add(name)
                changed = True
    return len(dead)


def main():
    parser = argparse.ArgumentParser(description="Hold an equivalence report to a pass that left out physical cells alone.")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--dropped", nargs="+", required=True, help="cells that may be dropped, such as fill and taps")
    parser.add_argument("--spares", default="spare_", help="name prefix of spare cells, which may be dropped while nothing reads them")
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
    spares = dead_spares(args.netlist, args.spares)
    counted = report.get("counted", {})
    dropped = counted.get("instances_dropped", [None, None])
    if dropped != [0, physical + spares]:
        failures.append(f"instances dropped {dropped}, expected [0, {physical + spares}] "
                        f"(fill, decap and tap cells, and {spares} spare cells that nothing reads)")

    compare = report.get("comparison", {})
    resources = report.get("resources", {})
    print(f"equivalence: {report['designs'][1]['top']} {report.get('verdict')}, "
          f"{compare.get('compare_points_compared')} compare points, "
          f"{counted.get('outputs_compared')} output bits, {counted.get('box_pins_compared')} box pins, "
          f"{dropped[1]} cells dropped against {physical} fill and tap cells and {spares} unread spares, "
          f"{resources.get('wall_s', 0):.0f} s")
    print(f"claim: {report.get('claim')}")
    for failure in failures:
        print(f"equivalence: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
