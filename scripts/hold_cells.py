#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

from check_usage import InputError, kit
from scan_shift import BUFFER, INVERTER, CheckError, Parser, TOKEN, connect

HOLD = re.compile(r"^hold[0-9]+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
CLASSES = ("inputs", "scan", "internal")
CONSTANT = "<constant>"


# PIN DIRECTIONS
# Pins, directions and bus widths of every master, from the LEF views.
def read_pins(path, masters):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    macro = pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": None, "bits": {}}
            continue
        entry = masters[macro]
        if pin is not None:
            if words == ["END", pin]:
                pin = None
            elif words[0] == "DIRECTION" and len(words) == 2:
                entry["bits"][pin] = words[1].lower()
            continue
        if words == ["END", macro]:
            macro = None
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            entry["bits"].setdefault(pin, None)
        elif words[0] == "CLASS" and entry["class"] is None:
            entry["class"] = " ".join(words[1:])
    if macro is not None:
        raise InputError(f"{path}: MACRO {macro} has no END")


def pin_table(master, entry):
    pins = {}
    for bit, direction in entry["bits"].items():
        if direction is None:
            raise InputError(f"LEF pin {bit} of {master} has no DIRECTION")
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if not match:
            pins[bit] = (direction, None)
            continue
        name, index = match.group(1), int(match.group(2))
        _, bus = pins.get(name, (direction, (index, index)))
        pins[name] = (direction, (max(bus[0], index), min(bus[1], index)))
    return pins


def load_masters(used, extra_lefs, build):
    masters = {}
    for lef in kit("cell_lefs"):
        read_pins(Path(lef), masters)
    for lef in extra_lefs:
        read_pins(Path(lef), masters)

    # Blocks read their own LEF, the kit's for an SRAM and the lane's views.
    lef_dir = Path(kit("lef_dir")[0])
    for master in sorted(used - masters.keys()):
        for lef in (lef_dir / f"{master}.lef", build / master / "views" / f"{master}.lef"):
            if lef.is_file():
                read_pins(lef, masters)
                break
    missing = sorted(used - masters.keys())
    if missing:
        raise InputError(f"no LEF for {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
    return masters


# NETLIST
# The reader stops at the first token that does not fit. Its position is
# turned back into a line of the file for the message.
def line_of(text, position):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n") or " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for index, match in enumerate(TOKEN.finditer(text)):
        if index == position:
            return text.count("\n", 0, match.start()) + 1
    return text.count("\n") + 1


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"netlist {path} is missing")
    text = path.read_text()
    parser = Parser(text, path)
    modules = []
    try:
        while parser.peek()[0] != "end":
            modules.append(parser.module())
    except (CheckError, ValueError) as error:
        line = line_of(text, parser.position)
        source = text.splitlines()[line - 1].strip() if line <= text.count("\n") else ""
        reason = str(error).removeprefix(f"{path}: ")
        raise InputError(f"{path}:{line}: cannot read '{source[:100]}' ({reason})")
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, one expected")
    return modules[0]


class Design:
    def __init__(self, path, module, instances, masters):
        self.path = path
        self.module = module
        pins = {master: pin_table(master, masters[master]) for master in {master for _, master, _ in instances}}
        try:
            connect(module, instances, pins)
        except CheckError as error:
            raise InputError(f"{path}: {error}")
        self.kind = {}
        for master in pins:
            if (masters[master]["class"] or "").startswith("BLOCK"):
                self.kind[master] = "block"
            elif SEQUENTIAL.match(master) or "CLK" in pins[master]:
                self.kind[master] = "sequential"
            elif BUFFER.match(master) or INVERTER.match(master):
                self.kind[master] = "buffer"
            else:
                self.kind[master] = "logic"
        self.direction = {master: {pin: direction for pin, (direction, _) in table.items()} for master, table in pins.items()}

        self.loads = {}
        for name, (master, connections) in module.instances.items():
            for pin_bit, net in connections.items():
                if net != CONSTANT and self.pin_direction(master, pin_bit) != "output":
                    self.loads.setdefault(net, []).append((name, pin_bit))
        self.cones = {}

    def pin_direction(self, master, pin_bit):
        return self.direction[master].get(pin_bit.split("[")[0], "inout")

    def inputs_of(self, name):
        master, connections = self.module.instances[name]
        return [net for pin_bit, net in connections.items()
                if net != CONSTANT and self.pin_direction(master, pin_bit) != "output"]

    def outputs_of(self, name):
        master, connections = self.module.instances[name]
        return [net for pin_bit, net in connections.items()
                if net != CONSTANT and self.pin_direction(master, pin_bit) == "output"]

    # BACKWARD CONE
    # Each net's cone through combinational cells, memoized: the input port
    # groups it reaches, whether it reaches scan_in and whether it reaches a
    # register or block output. A loop, which a routed netlist should not
    # have, is cut where it closes.
    def cone(self, start):
        cones = self.cones
        active = object()
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if not expanded:
                if net in cones:
                    continue
                cones[net] = active
                stack.append((net, True))
                stack.extend((source, False) for source in self.sources(net)[0] if source not in cones)
                continue
            sources, groups, scan, registers = self.sources(net)
            groups = set(groups)
            for source in sources:
                found = cones.get(source)
                if found is None or found is active:
                    continue
                groups |= found[0]
                scan = scan or found[1]
                registers = registers or found[2]
            cones[net] = (frozenset(groups), scan, registers)
        return cones[start]

    def sources(self, net):
        nets, groups, scan, registers = [], [], False, False
        if self.module.direction.get(net) == "input":
            group = net.split("[")[0]
            if group.startswith("scan_in"):
                scan = True
            else:
                groups.append(group)
        for name, _ in self.module.drivers.get(net, []):
            master = self.module.instances[name][0]
            if self.kind[master] in ("sequential", "block"):
                registers = True
            else:
                nets += self.inputs_of(name)
        return nets, groups, scan, registers

    # FORWARD TRACE
    # Through hold cells, buffers and inverters to the pins and ports that
    # end it. Inverters are followed because the scan chains run through
    # them as well as through buffers.
    def ends(self, start):
        ends = Counter()
        seen = {start}
        waiting = [start]
        while waiting:
            net = waiting.pop()
            if self.module.direction.get(net) == "output":
                ends["scan_out" if net.startswith("scan_out") else "port"] += 1
            for name, pin_bit in self.loads.get(net, []):
                master = self.module.instances[name][0]
                kind = self.kind[master]
                if kind == "buffer" or HOLD.match(name):
                    for following in self.outputs_of(name):
                        if following not in seen:
                            seen.add(following)
                            waiting.append(following)
                elif kind == "sequential" and SCAN_FLOP.match(master) and pin_bit == "SI":
                    ends["SI"] += 1
                elif kind == "block" and pin_bit.startswith("scan_in"):
                    ends["scan_in"] += 1
                elif kind == "sequential":
                    ends["SE" if pin_bit == "SE" else "register"] += 1
                elif kind == "block":
                    ends["block"] += 1
                else:
                    ends["logic"] += 1
        return ends

    def hold_cells(self):
        rows = []
        for name in sorted(self.module.instances, key=lambda name: int(name[4:]) if HOLD.match(name) else 0):
            if not HOLD.match(name):
                continue
            master = self.module.instances[name][0]
            inputs = self.inputs_of(name)
            outputs = self.outputs_of(name)
            if len(inputs) != 1 or len(outputs) != 1:
                raise InputError(f"{self.path}: hold cell {name} ({master}) has {len(inputs)} connected inputs"
                                 f" and {len(outputs)} connected outputs, one each expected")
            if not self.module.drivers.get(inputs[0]) and self.module.direction.get(inputs[0]) != "input":
                raise InputError(f"{self.path}: the input net {inputs[0]} of hold cell {name} has no driver")
            if not self.loads.get(outputs[0]) and self.module.direction.get(outputs[0]) != "output":
                raise InputError(f"{self.path}: the output net {outputs[0]} of hold cell {name} has no load")

            groups, scan_in, registers = self.cone(inputs[0])
            ends = self.ends(outputs[0])
            scan = scan_in or any(ends[kind] for kind in ("SI", "scan_out", "scan_in"))
            group = "inputs" if groups else "scan" if scan else "internal"
            rows.append({
                "instance": name, "master": master, "class": group,
                "input_ports": " ".join(sorted(groups)), "from_registers": "yes" if registers else "no",
                "from_scan_in": "yes" if scan_in else "no",
                "ends": " ".join(f"{kind}:{count}" for kind, count in sorted(ends.items())),
                "input_net": inputs[0], "output_net": outputs[0],
            })
        return rows


def classify(path, extra_lefs, build):
    module, instances = read_netlist(path)
    masters = load_masters({master for _, master, _ in instances}, extra_lefs, build)
    return Design(path, module, instances, masters).hold_cells()


# REPORT
def short(master):
    return master.replace("_ASAP7_75t", "")


def summary(path, rows):
    masters = sorted({short(row["master"]) for row in rows})
    counts = Counter((row["class"], short(row["master"])) for row in rows)
    header = ["class", "cells"] + masters
    table = [header]
    for group in CLASSES:
        table.append([group, str(sum(counts[group, master] for master in masters))]
                     + [str(counts[group, master]) for master in masters])
    table.append(["total", str(len(rows))] + [str(sum(counts[group, master] for group in CLASSES)) for master in masters])
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    print(f"{path}: {len(rows)} hold cells")
    for row in table:
        print("  " + "  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                               for index, cell in enumerate(row)))

    inputs = [row for row in rows if row["class"] == "inputs"]
    groups = Counter(group for row in inputs for group in row["input_ports"].split())
    print("  inputs by port group (a cell whose cone reaches several groups counts under each):")
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print(f"    {group:16} {count:6d}")
    several = sum(1 for row in inputs if len(row["input_ports"].split()) > 1)
    mixed = sum(1 for row in inputs if row["from_registers"] == "yes")
    on_chain = sum(1 for row in inputs if re.search(r"\b(SI|scan_out|scan_in):", row["ends"]) or row["from_scan_in"] == "yes")
    print(f"    {several} reach more than one group, {mixed} also reach a register output,"
          f" {on_chain} would also count as scan")
    print()


def side_by_side(paths, results):
    print(f"{'class':10} {'before':>8} {'after':>8} {'change':>8}")
    for group in CLASSES + ("total",):
        before, after = (sum(1 for row in rows if group in ("total", row["class"])) for rows in results)
        print(f"{group:10} {before:8d} {after:8d} {after - before:+8d}")
    print(f"before: {paths[0]}")
    print(f"after:  {paths[1]}")


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a level's netlist, by the paths they serve.")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="structural netlist; give it twice to compare before and after")
    parser.add_argument("--csv", type=Path, help="one row a hold cell")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for masters the kit lacks")
    parser.add_argument("--build", type=Path, default=Path("build"), help="where a hardened block's views are found")
    arguments = parser.parse_args()
    if len(arguments.netlist) > 2:
        parser.error("--netlist takes one or two netlists")

    try:
        results = [classify(path, arguments.lef, arguments.build) for path in arguments.netlist]
    except (InputError, OSError) as error:
        print(f"hold_cells: FAIL {error}")
        return 1

    print("A cell that qualifies for two classes is counted once, in the first of inputs, scan, internal.")
    print("inputs: its input cone through combinational cells reaches a module input other than scan_in*.")
    print("scan: its output reaches an SI pin, scan_out* or a block's scan_in* through buffers and inverters,")
    print("      or its input cone reaches scan_in*. internal: the rest.")
    print()
    for path, rows in zip(arguments.netlist, results):
        summary(path, rows)
    if len(results) == 2:
        side_by_side(arguments.netlist, results)

    if arguments.csv:
        fields = ["netlist", "instance", "master", "class", "input_ports", "from_registers", "from_scan_in",
                  "ends", "input_net", "output_net"]
        with arguments.csv.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            for path, rows in zip(arguments.netlist, results):
                for row in rows:
                    writer.writerow(dict(row, netlist=str(path)))
        print(f"csv: {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
