#!/usr/bin/env python3
"""Functional ECO patch: the changed fan-in cones of a new netlist, mapped onto a laid-out one."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# CELL CLASSES
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|fold_lane)")
BUFFER = re.compile(r"^(BUF|HB\d)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = {"TIEHI": 1, "TIELO": 0}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")


def cell_family(master):
    """NAND2xp5_ASAP7_75t_SL and NAND2x1p5_ASAP7_75t_L are both NAND2."""
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.match(r"^(.*?)x(p?\d.*|\d.*)$", name)
    return match.group(1) if match else name


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){},;.\[\]:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}                       # instance -> master
        self.pins = {}                        # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.path = path
        if path:
            self.read(path, directions)
            self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in self.pins.items():
            master = self.cells[instance]
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {self.path}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def read(self, path, directions):
        stream = list(tokens(Path(path).read_text()))
        index = 0
        widths = {}
        while index < len(stream):
            word = stream[index]
            if word in ("input", "output", "wire"):
                index += 1
                width = None
                if stream[index] == "[":
                    width = (int(stream[index + 1]), int(stream[index + 3]))
                    index += 5
                while stream[index] != ";":
                    if stream[index] != ",":
                        name = stream[index]
                        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if word == "input":
                            self.inputs.update(bits)
                        elif word == "output":
                            self.outputs.update(bits)
                        widths[name] = width
                    index += 1
                index += 1
            elif word in directions:
                master = word
                instance = stream[index + 1]
                index += 3
                pins = {}
                while stream[index] != ")":
                    if stream[index] == ",":
                        index += 1
                        continue
                    pin = stream[index + 1]
                    index += 3
                    nets = []
                    if stream[index] == "{":
                        index += 1
                        while stream[index] != "}":
                            if stream[index] != ",":
                                nets.append(stream[index])
                            index += 1
                        index += 1
                    elif stream[index] != ")":
                        nets.append(stream[index])
                        index += 1
                    index += 1
                    if len(nets) == 1 and pin in directions[master]:
                        pins[pin] = nets[0]
                    else:
                        for position, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                index += 2
                self.cells[instance] = master
                self.pins[instance] = {pin: net for pin, net in pins.items() if not re.match(r"^\d+'", net)}
                for pin, net in pins.items():
                    if re.match(r"^\d+'", net):
                        raise SystemExit(f"eco_cones: constant {net} on {instance}/{pin} in {path}")
            elif word in ("module", "endmodule"):
                while word == "module" and stream[index] != ";":
                    index += 1
                index += 1
            else:
                raise SystemExit(f"eco_cones: cannot read '{word}' in {path}")


def register_name(instance):
    """Registers keep their names through the flow; synthesis adds a suffix after '$'."""
    return instance.split("$")[0]


# STRUCTURAL SIGNATURES
# Two nets have the same signature when they are built from the same leaves
# (registers, macro and block outputs, ports, constants) by the same cell
# families, looking through buffers and inverter pairs and ignoring the order
# of interchangeable inputs. Equal signatures imply equal functions, since
# sizing, buffering and pin swaps do not change a function.
class Signatures:
    def __init__(self):
        self.ids = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of(self, netlist):
        table = {}
        inverted = {}                         # signature of an inverter -> its input's

        def leaf(net):
            if net in netlist.inputs:
                return self.intern(("port", net))
            instance, pin = netlist.driver[net]
            master = netlist.cells[instance]
            family = cell_family(master)
            if family in TIE:
                return self.intern(("const", TIE[family]))
            if SEQUENTIAL.match(master):
                return self.intern(("leaf", register_name(instance), pin))
            return None

        for start in list(netlist.driver) + sorted(netlist.inputs):
            if start in table:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in table:
                    stack.pop()
                    continue
                if net not in netlist.driver and net not in netlist.inputs:
                    table[net] = self.intern(("undriven", net))
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    table[net] = value
                    stack.pop()
                    continue
                instance, out_pin = netlist.driver[net]
                master = netlist.cells[instance]
                inputs = {pin: source for pin, source in netlist.pins[instance].items()
                          if netlist.directions[master].get(pin) == "INPUT"}
                waiting = [source for source in inputs.values() if source not in table]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                family = cell_family(master)
                if BUFFER.match(family):
                    table[net] = table[inputs["A"]]
                elif family == "INV":
                    source = table[inputs["A"]]
                    if source in inverted:
                        table[net] = inverted[source]
                    else:
                        value = self.intern(("INV", source))
                        inverted[value] = source
                        table[net] = value
                else:
                    if SYMMETRIC.match(family):
                        groups = [tuple(sorted(table[source] for source in inputs.values()))]
                    else:
                        by_letter = defaultdict(list)
                        for pin, source in inputs.items():
                            by_letter[re.sub(r"\d+$", "", pin)].append(table[source])
                        groups = [(letter, tuple(sorted(values))) for letter, values in sorted(by_letter.items())]
                    table[net] = self.intern((family, out_pin, tuple(groups)))
        return table


# SINKS
# Every place where logic ends: register and clock gate inputs other than
# the clock, macro and block inputs, and output ports.
def sinks(netlist):
    result = {}
    for instance, pins in netlist.pins.items():
        master = netlist.cells[instance]
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if netlist.directions[master].get(pin) != "INPUT":
                continue
            if netlist.driver.get(net) == (instance, pin):
                continue
            if pin in ("CLK", "clk", "SE", "SI") and not master.startswith(("fakeram", "fold_lane")):
                continue
            if pin == "clk":
                continue
            result[(register_name(instance), pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


# PATCH
# Each changed sink's new cone is rebuilt from the laid-out netlist's own
# nets wherever a net with the same signature exists there, so only the
# gates whose functions are new become cells.
class Patch:
    def __init__(self, start, new, start_table, new_table, prefix):
        self.start = start
        self.new = new
        self.new_table = new_table
        self.prefix = prefix
        self.by_signature = {}
        for net, signature in start_table.items():
            if net in start.driver:
                master = start.cells[start.driver[net][0]]
                rank = 1 if BUFFER.match(cell_family(master)) or cell_family(master) == "INV" else 0
            else:
                rank = 0
            best = self.by_signature.get(signature)
            if best is None or rank < best[0]:
                self.by_signature[signature] = (rank, net)
        self.cells = {}                       # new cell -> (master, {pin: net})
        self.made = {}                        # instance of the new netlist -> new cell
        self.nets = []

    def resolve(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            signature = self.new_table[top]
            if signature in self.by_signature:
                stack.pop()
                continue
            instance, out_pin = self.new.driver.get(top, (None, None))
            if instance is None or SEQUENTIAL.match(self.new.cells[instance]):
                raise SystemExit(f"eco_cones: leaf {top} of the patched netlist has no match in the layout")
            master = self.new.cells[instance]
            inputs = {pin: source for pin, source in self.new.pins[instance].items()
                      if self.new.directions[master].get(pin) == "INPUT"}
            waiting = [source for source in inputs.values() if self.new_table[source] not in self.by_signature]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if instance not in self.made:
                name = f"{self.prefix}_cell_{len(self.cells)}"
                self.made[instance] = name
                self.cells[name] = (master, {pin: self.by_signature[self.new_table[source]][1] for pin, source in inputs.items()})
            name = self.made[instance]
            output = f"{self.prefix}_net_{len(self.nets)}"
            self.nets.append(output)
            self.cells[name][1][out_pin] = output
            self.by_signature[signature] = (0, output)
        return self.by_signature[self.new_table[net]][1]


def sweep(start, rewired, patch):
    """Cells of the laid-out netlist that drive nothing once the sinks are rewired and the patch's cells connected."""
    loads = {net: set(pins) for net, pins in start.loads.items()}
    for instance, pin, old_net in rewired:
        loads[old_net].discard((instance, pin))
    for name, (master, pins) in patch.cells.items():
        for pin, net in pins.items():
            if start.directions[master].get(pin) == "INPUT":
                loads.setdefault(net, set()).add((name, pin))
    dead = []
    queue = [old_net for _, _, old_net in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in start.outputs or net not in start.driver:
            continue
        instance, _ = start.driver[net]
        master = start.cells[instance]
        if SEQUENTIAL.match(master) or instance in dead:
            continue
        outputs = [other for pin, other in start.pins[instance].items() if start.directions[master].get(pin) == "OUTPUT"]
        if any(loads.get(other) or other in start.outputs for other in outputs):
            continue
        dead.append(instance)
        for pin, source in start.pins[instance].items():
            if start.directions[master].get(pin) == "INPUT":
                loads[source].discard((instance, pin))
                queue.append(source)
    return dead


def patched(start, patch, rewired, dead):
    """The laid-out netlist with the patch applied, as the database will hold it."""
    result = Netlist(None, start.directions)
    result.inputs = set(start.inputs)
    result.outputs = set(start.outputs)
    result.cells = {name: master for name, master in start.cells.items() if name not in dead}
    result.pins = {name: dict(pins) for name, pins in start.pins.items() if name not in dead}
    for name, (master, pins) in patch.cells.items():
        result.cells[name] = master
        result.pins[name] = dict(pins)
    for instance, pin, _, net in rewired:
        result.pins[instance][pin] = net
    result.path = "the patched layout netlist"
    result.index()
    return result


def tcl_word(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the laid-out database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="registers whose next state the patch changes, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the patch as database edits")
    parser.add_argument("--report", required=True, help="JSON summary")
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()

    # CHANGED REGISTERS
    points = [line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()]
    if not points:
        raise SystemExit(f"eco_cones: {arguments.changed} names no register")

    directions = read_lef_directions(arguments.lef)
    start = Netlist(arguments.start, directions)
    new = Netlist(arguments.new, directions)
    signatures = Signatures()
    start_table = signatures.of(start)
    new_table = signatures.of(new)
    start_registers = {register_name(instance): instance for instance, master in start.cells.items() if SEQUENTIAL.match(master)}
    new_registers = {register_name(instance): instance for instance, master in new.cells.items() if SEQUENTIAL.match(master)}
    if len(start_registers) != sum(1 for master in start.cells.values() if SEQUENTIAL.match(master)):
        raise SystemExit("eco_cones: two registers of the layout share a name")

    patch = Patch(start, new, start_table, new_table, arguments.prefix)
    rewired = []
    for point in points:
        register = register_name(point)
        if register not in start_registers or register not in new_registers:
            raise SystemExit(f"eco_cones: changed register {point} is missing from a netlist")
        new_net = new.pins[new_registers[register]]["D"]
        instance = start_registers[register]
        old_net = start.pins[instance]["D"]
        net = patch.resolve(new_net)
        if net != old_net:
            rewired.append((instance, "D", old_net, net))
    dead = sweep(start, [(instance, pin, old_net) for instance, pin, old_net, _ in rewired], patch)

    # CHECK
    # Every input of the patched netlist has a driver, and each changed
    # register's input has the same structure as in the patched synthesis,
    # which implies the same function.
    result = patched(start, patch, rewired, dead)
    floating = sorted(f"{instance}/{pin}" for net, pins in result.loads.items()
                      if net not in result.driver and net not in result.inputs for instance, pin in pins
                      if not PHYSICAL.match(result.cells[instance]))
    if floating:
        raise SystemExit(f"eco_cones: {len(floating)} inputs left undriven by the patch: {floating[:5]}")
    result_table = Signatures.of(signatures, result)
    for point in points:
        register = register_name(point)
        if result_table[result.pins[start_registers[register]]["D"]] != new_table[new.pins[new_registers[register]]["D"]]:
            raise SystemExit(f"eco_cones: the patched input of {register} differs from the patched synthesis")

    # DATABASE EDITS
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    for net in patch.nets:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    for name, (master, pins) in patch.cells.items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(name)}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {tcl_word(pin)}] connect [$block findNet {tcl_word(net)}]")
    for instance, pin, old_net, net in rewired:
        lines.append(f"set term [[$block findInst {tcl_word(instance)}] findITerm {pin}]")
        lines.append("$term disconnect")
        lines.append(f"$term connect [$block findNet {tcl_word(net)}]")
    for instance in dead:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(instance)}]")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # Nets whose pins the patch changes: its own, and released nets that gain
    # or lose a pin or go with a removed cell.
    touched = set(patch.nets)
    for name, (master, pins) in patch.cells.items():
        touched.update(pins.values())
    for instance, pin, old_net, net in rewired:
        touched.update((old_net, net))
    for instance in dead:
        touched.update(start.pins[instance].values())

    # Released cells on the patched cones, the only released cells that a
    # repair of the patched paths needs to change.
    cone = set()
    stack = [result.pins[start_registers[register_name(point)]]["D"] for point in points]
    while stack:
        net = stack.pop()
        if net not in result.driver:
            continue
        instance, _ = result.driver[net]
        master = result.cells[instance]
        if instance in cone or SEQUENTIAL.match(master):
            continue
        cone.add(instance)
        stack.extend(source for pin, source in result.pins[instance].items() if result.directions[master].get(pin) == "INPUT")
    released_on_cones = sorted(instance for instance in cone if instance not in patch.cells)

    summary = {
        "changed_points": points,
        "nets_changed": len(touched),
        "released_cells_on_cones": len(released_on_cones),
        "rewired": [{"instance": instance, "pin": pin, "from": old_net, "to": net} for instance, pin, old_net, net in rewired],
        "cells_added": {name: master for name, (master, _) in patch.cells.items()},
        "cells_removed": {instance: start.cells[instance] for instance in dead},
    }
    Path(arguments.report).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_cones: {len(points)} changed points, {len(rewired)} sinks rewired, "
          f"{len(patch.cells)} cells added, {len(dead)} cells removed, {len(touched)} nets changed, "
          f"{len(released_on_cones)} released cells on the patched cones")


if __name__ == "__main__":
    sys.exit(main())
