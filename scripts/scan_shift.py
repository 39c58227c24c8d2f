#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tb" / "scan_shift_tb.sv"
SRAM_MODELS = [REPOSITORY / "sim" / "models" / f"{name}.sv" for name in ("fakeram_256x128", "fakeram_256x64")]
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

LANE = "fold_lane"
TOP = "carlow_fri"
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class CheckError(Exception):
    pass


# NETLIST READER
# Structural Verilog as the router writes it: one module, declarations,
# instances with named pins, no assigns. Bus bits are kept as "name[index]".
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}                    # port bit -> input or output
        self.ranges = {}                       # bus name -> (msb, lsb)
        self.instances = {}                    # name -> (master, {pin bit: net bit})
        self.drivers = {}                      # net bit -> [(instance, pin bit)]

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text, source):
        self.stream = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"{self.source}: expected {value or 'more text'}, found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 32
            return ["<constant>"] * width
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if kind == "name":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        instances = []
        while True:
            kind, value = self.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if bus:
                        module.ranges[name] = bus
                    if value != "wire":
                        for bit in module.bits(name):
                            module.direction[bit] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                raise CheckError(f"{self.source}: assign statements are not read")
            elif kind == "name":
                master = value
                if self.peek()[1] == "#":
                    raise CheckError(f"{self.source}: parameters of {master} are not read")
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                instances.append((name, master, pins))
            else:
                raise CheckError(f"{self.source}: unexpected '{value}' in module {module.name}")
        return module, instances


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    parser = Parser(path.read_text(), path)
    modules = []
    while parser.peek()[0] != "end":
        modules.append(parser.module())
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, one expected")
    return modules[0]


# PIN DIRECTIONS
# Cell and SRAM models give the direction and width of every pin, so that
# the driver of each net is known.
def read_directions(paths):
    masters = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            line = re.sub(r"//.*", "", line)
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                name = match.group(1)
                masters[name] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\b(.*)", line)
            if name and match:
                declaration = re.sub(r"\b(wire|reg|logic)\b", " ", match.group(2))
                bus = re.search(r"\[(\d+):(\d+)\]", declaration)
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                for port in re.findall(r"\w+", declaration):
                    masters[name][port] = (match.group(1), (int(bus.group(1)), int(bus.group(2))) if bus else None)
    return masters


def module_directions(module):
    pins = {}
    for port in module.ports:
        bit = module.bits(port)[0]
        pins[port] = (module.direction.get(bit, "inout"), module.ranges.get(port))
    return pins


def connect(module, instances, masters):
    for name, master, pins in instances:
        if master not in masters:
            raise CheckError(f"{module.name}: no model for {master} ({name})")
        declared = masters[master]
        connections = {}
        for pin, nets in pins.items():
            if pin not in declared:
                raise CheckError(f"{module.name}: {master} has no pin {pin} ({name})")
            direction, bus = declared[pin]
            if bus:
                msb, lsb = bus
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                names = [pin]
            if len(names) != len(nets) and nets:
                raise CheckError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {master} has {len(names)}")
            for pin_bit, net in zip(names, nets):
                connections[pin_bit] = net
                if direction == "output" and net != "<constant>":
                    module.drivers.setdefault(net, []).append((name, pin_bit))
        module.instances[name] = (master, connections)


# CHAIN TRACE
# Each chain is walked back from its scan_out bit through buffers,
# inverters, scan flops (SI to QN) and the lane's own chains, to the
# scan_in bit it starts from. Every scan flop and inverter inverts.
def trace(modules, module, net, where):
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net == "<constant>":
            raise CheckError(f"{where}: reaches a constant in {module.name}")
        if net in seen:
            raise CheckError(f"{where}: loops at net {net} in {module.name}")
        seen.add(net)
        drivers = module.drivers.get(net, [])
        if not drivers:
            if module.direction.get(net) == "input":
                return flops, inversions, net
            raise CheckError(f"{where}: net {net} in {module.name} has no driver")
        if len(drivers) > 1:
            raise CheckError(f"{where}: net {net} in {module.name} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        master, connections = module.instances[instance]
        if FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = connections.get("SI")
            if not net:
                raise CheckError(f"{where}: SI of {instance} is open")
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            inversions += bool(INVERTER.match(master))
            net = connections.get("A")
            if not net:
                raise CheckError(f"{where}: input of {instance} is open")
        elif master in modules:
            inner, inner_inversions, start = trace(modules, modules[master], pin, f"{where} in {instance}")
            flops += [f"{instance}/{flop}" for flop in inner]
            inversions += inner_inversions
            net = connections.get(start)
            if not net:
                raise CheckError(f"{where}: {instance}.{start} is open")
        else:
            raise CheckError(f"{where}: passes {instance} ({master}) at pin {pin}")


def all_flops(modules, module):
    count = 0
    for master, _ in module.instances.values():
        if FLOP.match(master):
            count += 1
        elif master in modules:
            count += all_flops(modules, modules[master])
    return count


# SIMULATION INPUTS
# The kit's models are RVT only. Each LVT or SLVT cell gets a wrapper that
# instantiates the RVT model, since all three share one function.
def wrappers(used, models):
    lines = []
    for master in sorted(used):
        match = VT_SUFFIX.search(master)
        if not match or master in models:
            continue
        model = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if model not in models:
            raise CheckError(f"no cell model for {master} ({model})")
        pins = list(models[model])
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {models[model][pin][0]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {model} rvt ({connections});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_simulation(command, file_list, log):
    arguments = shlex.split(command) + [str(file_list)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT)
    except FileNotFoundError as error:
        raise CheckError(f"simulator not found: {error.filename}")
    return result.returncode


def read_shift_log(log, chains):
    applied = []
    observed = []
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line.strip())
        if match:
            cycle, inputs, outputs = match.groups()
            if int(cycle) != len(applied) or len(inputs) != chains or len(outputs) != chains:
                raise CheckError(f"{log}: unexpected line '{line.strip()}'")
            applied.append(inputs[::-1].lower())
            observed.append(outputs[::-1].lower())
        elif re.match(r"^SHIFT END (\d+)$", line.strip()):
            ended = True
    if not ended or not applied:
        raise CheckError(f"{log}: the shift did not run to its end")
    return applied, observed


# SHIFT RESULT
# The scan_out bit of a chain of L flops, seen before edge t, holds the
# bit applied for edge t - L, true or inverted. The smallest L at which
# every later cycle agrees is the chain length, and at least 64 cycles
# must agree. In zero delay, a flop whose clock leaf is many cells deeper
# than its neighbour's could race the shift and take a bit early. That
# shows as a chain shorter than its netlist count, so it fails.
def measure(stream_in, stream_out, window):
    cycles = len(stream_in)
    for delay in range(1, cycles - window + 1):
        for inverted in (False, True):
            if all(stream_out[t] in "01" and (stream_out[t] != stream_in[t - delay]) == inverted
                   for t in range(delay, cycles)):
                return delay, inverted
    return None


def explain(applied, observed, chain, length, window):
    stream_out = [row[chain] for row in observed]
    start = length or len(stream_out) - window
    unknown = sum(1 for value in stream_out[start:] if value not in "01")
    if unknown:
        return f"{unknown} of its {len(stream_out) - start} outputs from edge {start} on are X or Z"
    for other in range(len(applied[0])):
        if other == chain:
            continue
        found = measure([row[other] for row in applied], stream_out, window)
        if found:
            return f"it returns scan_in[{other}] after {found[0]} edges"
    return "it matches no scan_in bit at any delay"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists and check each scan output.")
    parser.add_argument("--lane", type=Path, required=True, help="lane netlist")
    parser.add_argument("--top", type=Path, help="top netlist; without it the lane runs alone")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SHIFT_SIM"), help="simulator command, followed by the file list")
    parser.add_argument("--cell-models", type=Path, default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--cycles", type=int, default=0, help="shift cycles (default: longest traced chain plus 300, at least 1100)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        return check(arguments, started)
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1


def check(arguments, started):
    if not arguments.simulator:
        raise CheckError("no simulator command (--simulator or SCAN_SHIFT_SIM)")
    cell_files = [arguments.cell_models / name for name in CELL_FILES]
    missing = [str(path) for path in cell_files + SRAM_MODELS + [TESTBENCH] if not path.is_file()]
    if missing:
        raise CheckError(f"missing model files: {' '.join(missing)}")

    # NETLISTS
    level = TOP if arguments.top else LANE
    netlists = [arguments.lane] + ([arguments.top] if arguments.top else [])
    parsed = [read_netlist(path) for path in netlists]
    modules = {module.name: module for module, _ in parsed}
    if LANE not in modules or (arguments.top and TOP not in modules):
        raise CheckError(f"netlists hold {', '.join(modules)}, expected {LANE}" + (f" and {TOP}" if arguments.top else ""))
    models = read_directions(cell_files)
    masters = read_directions(SRAM_MODELS) if arguments.top else {}
    used = {master for _, instances in parsed for _, master, _ in instances}
    for master in used:
        model = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if model in models:
            masters[master] = models[model]
    masters[LANE] = module_directions(modules[LANE])
    for module, instances in parsed:
        connect(module, instances, masters)
    design = modules[level]
    chains = len(design.bits("scan_out"))
    if len(design.bits("scan_in")) != chains:
        raise CheckError(f"{level}: scan_in and scan_out differ in width")

    # NETLIST TRACE
    traced = {}
    problems = {}
    for chain in range(chains):
        where = f"chain {chain}"
        try:
            flops, inversions, start = trace(modules, design, f"scan_out[{chain}]", where)
            if start != f"scan_in[{chain}]":
                raise CheckError(f"{where}: scan_out[{chain}] traces back to {start}")
            traced[chain] = (len(flops), inversions % 2 == 1)
        except CheckError as error:
            problems[chain] = str(error)
    total = all_flops(modules, design)
    chained = sum(length for length, _ in traced.values())
    print(f"netlist: {', '.join(str(path) for path in netlists)}")
    print(f"netlist trace: {total} scan flops, {chained} on {len(traced)} traced chains of {chains}")

    # SIMULATION
    arguments.out.mkdir(parents=True, exist_ok=True)
    longest = max([length for length, _ in traced.values()] or [800])
    cycles = arguments.cycles or max(1100, longest + 300)
    window = 64
    setup = arguments.out / "scan_shift_setup.sv"
    setup.write_text(("`define SCAN_SHIFT_LANE\n" if level == LANE else "")
                     + f"`define SCAN_SHIFT_CYCLES {cycles}\n`define SCAN_SHIFT_SEED {arguments.seed}\n")
    cells = arguments.out / "scan_shift_cells.v"
    cells.write_text(wrappers(used, models))
    sources = [setup] + cell_files + [cells] + (SRAM_MODELS if arguments.top else []) + netlists + [TESTBENCH]
    file_list = arguments.out / "scan_shift.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in sources))
    log = arguments.out / "scan_shift_sim.log"
    status = run_simulation(arguments.simulator, file_list, log)
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-20:]
        raise CheckError("the simulator exited with status {} ({}):\n{}".format(status, log, "\n".join(tail)))
    applied, observed = read_shift_log(log, chains)

    # RESULTS
    failures = 0
    print(f"shift: {len(applied)} cycles, seed {arguments.seed}, log {log}")
    print(f"{'chain':>5}  {'length':>6}  {'netlist':>7}  {'polarity':<8}  result")
    for chain in range(chains):
        found = measure([row[chain] for row in applied], [row[chain] for row in observed], window)
        expected = traced.get(chain)
        notes = []
        if chain in problems:
            notes.append(problems[chain])
        if not found:
            notes.append(f"scan_out[{chain}] does not return scan_in[{chain}]: " + explain(applied, observed, chain, expected and expected[0], window))
        elif expected and found != expected:
            if found[0] != expected[0]:
                notes.append(f"simulated length {found[0]}, netlist length {expected[0]}")
            if found[1] != expected[1]:
                notes.append(f"simulated {'inverted' if found[1] else 'true'}, netlist {'inverted' if expected[1] else 'true'}")
        length = str(found[0]) if found else "-"
        polarity = ("inverted" if found[1] else "true") if found else "-"
        netlist_length = str(expected[0]) if expected else "-"
        verdict = "FAIL" if notes else "PASS"
        failures += bool(notes)
        print(f"{chain:>5}  {length:>6}  {netlist_length:>7}  {polarity:<8}  {verdict}" + "".join(f"\n       {note}" for note in notes))
    passed = chains - failures
    if total != chained and not problems:
        print(f"FAIL  {total - chained} scan flops are on no chain")
        failures += 1
    print(f"scan shift {level}: {'FAIL' if failures else 'PASS'}, {passed} of {chains} chains pass, "
          f"{time.monotonic() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
