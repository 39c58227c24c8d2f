#!/usr/bin/env python3
"""Read back every hand-off view in a fresh session of the tool an integrator would use."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

TOP = "carlow_fri"
LANE = "fold_lane"
MACROS = "fakeram_256x128 fakeram_256x64"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
TCL = Path(__file__).with_suffix(".tcl")
TIMEOUT = 1200

# The notch of the L is a third of the width and half the height, at the
# north-east corner.
NOTCH_FRACTION = (2 / 3, 1 / 2)
SRAM_NOTE = "estimates"


class ViewError(Exception):
    pass


# SESSIONS
def run(command, env=None, label=""):
    start = time.time()
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{label} timed out after {TIMEOUT} s")
    except FileNotFoundError as error:
        raise ViewError(f"{label}: {error}")
    output = result.stdout + result.stderr
    if result.returncode:
        tail = " | ".join(output.strip().splitlines()[-3:])
        raise ViewError(f"{label} exit {result.returncode}: {tail}")
    return output, time.time() - start


def timer_session(tool, check, view, threads, **settings):
    env = dict(os.environ, CHECK=check, VIEW=str(view), **{key: str(value) for key, value in settings.items()})
    env.pop("SIGNOFF_MODE", None)
    if tool == "openroad":
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(TCL)]
    else:
        command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(TCL)]
    output, seconds = run(command, env, f"{tool} {check}")
    findings = {}
    lines = []
    for line in output.splitlines():
        if line.startswith("check: "):
            words = line.split()[1:]
            lines.append(words)
            findings.setdefault(words[0], []).append(words[1:])
    if "error" in findings:
        raise ViewError(" ".join(findings["error"][0]))
    if "done" not in findings:
        raise ViewError(f"{tool} {check} ended without finishing")
    return findings, lines, output, seconds


def read_list(path):
    return set(Path(path).read_text().split())


# VIEWS
def check_gds(path, top, lane=None, python=None):
    script = f"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read({str(path)!r})
tops = [cell.name for cell in layout.top_cells()]
print("check: tops", *tops)
cell = layout.cell({top!r})
if cell is None:
    sys.exit("no cell {top}")
box = cell.dbbox()
print("check: bbox", box.left, box.bottom, box.right, box.top)
print("check: layers", len(layout.layer_indexes()))
print("check: cells", layout.cells())
lane = {lane!r}
if lane:
    child = layout.cell(lane)
    if child is None:
        sys.exit("no cell " + lane)
    placed = sum(1 for inst in cell.each_inst() if inst.cell_index == child.cell_index())
    shapes = sum(child.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
    print("check: lane_instances", placed)
    print("check: lane_layers_with_shapes", shapes)
print("check: done")
"""
    output, seconds = run([python, "-c", script], label="klayout")
    findings = {}
    for line in output.splitlines():
        if line.startswith("check: "):
            words = line.split()[1:]
            findings[words[0]] = words[1:]
    if "done" not in findings:
        raise ViewError("klayout ended without finishing")
    if top not in findings["tops"]:
        raise ViewError(f"{top} is not a top cell (tops: {' '.join(findings['tops'])})")
    if len(findings["tops"]) != 1:
        raise ViewError(f"more than one top cell: {' '.join(findings['tops'])}")
    left, bottom, right, upper = map(float, findings["bbox"])
    summary = f"{right - left:.2f} x {upper - bottom:.2f} um, {findings['layers'][0]} layers, {findings['cells'][0]} cells"
    if lane:
        placed = int(findings["lane_instances"][0])
        layers = int(findings["lane_layers_with_shapes"][0])
        if placed != 2 or layers == 0:
            raise ViewError(f"{placed} {lane} instances, {layers} layers with shapes in {lane}")
        summary += f", {placed} {lane} instances merged ({layers} layers drawn)"
    return summary, seconds, (right - left, upper - bottom)


def check_lef(path, design, threads, scratch, shape_l=True):
    pins = scratch / f"{path.name}.pins"
    match = re.search(rf"MACRO {design}\b.*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+)", path.read_text(errors="replace"), re.S)
    if not match:
        raise ViewError(f"no SIZE for {design}")
    width, height = float(match.group(1)), float(match.group(2))
    notch = (width * NOTCH_FRACTION[0], height * NOTCH_FRACTION[1], width, height) if shape_l else (0, 0, 0, 0)
    findings, _, _, seconds = timer_session("openroad", "lef", path, threads, DESIGN=design, PINS_OUT=pins,
                                            NOTCH=" ".join(f"{value:.4f}" for value in notch))
    edges = {}
    for side, layer, count in findings.get("edge", []):
        edges.setdefault(side, {})[layer] = int(count)
    layers = int(findings["obstruction_layers"][0][0])
    exact = int(findings["obstruction_layers_exact"][0][0])
    problems = []
    if findings["class"][0] != ["BLOCK"]:
        problems.append(f"class {findings['class'][0]}")
    if shape_l:
        for key in ("pin_shapes_in_notch", "obstructions_in_notch"):
            if findings[key][0] != ["0"]:
                problems.append(f"{key} {findings[key][0][0]}")
        stray = {side: sum(counts.values()) for side, counts in edges.items() if side not in ("west", "south")}
        if stray:
            problems.append(f"signal pin shapes off the west and south edges: {stray}")
        if layers == 0 or exact != layers:
            problems.append(f"obstructions cover the L on {exact} of {layers} layers")
    if problems:
        raise ViewError(", ".join(problems))
    sides = "; ".join(f"{side} " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
                      for side, counts in edges.items())
    summary = (f"{width} x {height} um, {findings['signal_pins'][0][0]} signal pins ({sides}), "
               f"{findings['supply_pins'][0][0]} supply pins, obstructions on {layers} layers")
    if shape_l:
        summary += (f" covering the L exactly, no pin or obstruction in the notch "
                    f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um")
    return summary, seconds, read_list(pins), (width, height)


def check_liberty(path, design, threads, scratch, note=False):
    pins = scratch / f"{path.name}.pins"
    findings, _, _, seconds = timer_session("sta", "liberty", path, threads, DESIGN=design, PINS_OUT=pins)
    arcs = {words[0]: int(words[1]) for words in findings.get("arcs", [])}
    for role in ("setup", "hold", "Reg_Clk_to_Q"):
        if not arcs.get(role):
            raise ViewError(f"no {role} arcs")
    summary = (f"{findings['pins'][0][0]} pins, setup {arcs['setup']}, hold {arcs['hold']}, "
               f"clock to output {arcs['Reg_Clk_to_Q']} arcs")
    if note:
        comment = re.search(r'^\s*comment : "(.*)";', path.read_text(), re.M)
        if not comment or SRAM_NOTE not in comment.group(1):
            raise ViewError("no note on the SRAM estimates in the library comment")
        summary += ", SRAM estimates noted"
    return summary, seconds, read_list(pins)


def check_netlist(path, design, threads, scratch, lefs, libs, corner="SS"):
    pins = scratch / f"{path.name}.pins"
    macros = MACROS if design == TOP else ""
    findings, _, _, seconds = timer_session("openroad", "netlist", "", threads, NETLIST=path, DESIGN=design,
                                            MACROS=macros, BLOCK_LEFS=" ".join(map(str, lefs)),
                                            BLOCK_LIBS=" ".join(map(str, libs)), CORNER=corner, PINS_OUT=pins)
    summary = (f"{findings['instances'][0][0]} instances, {findings['without_liberty'][0][0]} without Liberty "
               f"(physical), {findings['nets'][0][0]} nets")
    return summary, seconds, read_list(pins), int(findings["without_liberty"][0][0])


def check_spef(path, design, netlist, threads, libs):
    macros = MACROS if design == TOP else ""
    findings, _, output, seconds = timer_session("sta", "spef", path, threads, NETLIST=netlist, DESIGN=design,
                                                 MACROS=macros, BLOCK_LIBS=" ".join(map(str, libs)), CORNER="SS")
    messages = [line for line in output.splitlines() if re.match(r"(Error|Warning)", line) and "1212" not in line]
    if messages:
        raise ViewError(f"{len(messages)} messages, first: {messages[0]}")
    unannotated = int(findings["unannotated"][0][0])
    partial = int(findings["partial"][0][0])
    loaded = int(findings["unannotated_with_load"][0][0])
    if partial or loaded:
        raise ViewError(f"{partial} drivers annotated in part, {loaded} loaded drivers without parasitics")
    summary = (f"{findings['drivers'][0][0]} output pins, every loaded driver annotated, "
               f"{unannotated} drivers without a load unannotated")
    return summary, seconds


def check_sdc(path, netlist, threads, libs):
    findings, lines, output, seconds = timer_session("sta", "sdc", path, threads, NETLIST=netlist, DESIGN=TOP,
                                                     MACROS=MACROS, BLOCK_LIBS=" ".join(map(str, libs)), CORNER="SS")
    text = output.split("check: sdc_read_start", 1)[1].split("check: sdc_read_end", 1)[0]
    messages = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    if messages:
        raise ViewError(f"{len(messages)} messages while reading, first: {messages[0].strip()}")
    clocks = ", ".join(f"{name} {period} ps" for name, period in findings.get("clock", []))
    if not clocks:
        raise ViewError("no clock")
    case = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", path.read_text(), re.M)
    if len(case) != 1:
        raise ViewError("scan_en has no single case value")
    return f"clock {clocks}, scan_en held at {case[0]}", seconds


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    folder = args.handoff
    python = os.environ.get("PYTHON_EXE", "python3")

    failures = 0
    results = []
    pin_sets = {}

    def view(name, action):
        nonlocal failures
        path = folder / name
        try:
            if not path.exists():
                raise ViewError("missing")
            summary, seconds, *rest = action(path)
            print(f"PASS {name}: {summary} ({seconds:.0f} s)", flush=True)
            return rest
        except ViewError as error:
            failures += 1
            print(f"FAIL {name}: {error}", flush=True)
            return None
        except (KeyError, IndexError, ValueError) as error:
            failures += 1
            print(f"FAIL {name}: unexpected output ({error!r})", flush=True)
            return None

    scratch = Path(tempfile.mkdtemp(prefix="check_handoff_"))
    lane_lef = folder / f"{LANE}.lef"
    lane_ss = folder / f"{LANE}_ss.lib"

    # layout
    top_size = view(f"{TOP}.gds", lambda path: check_gds(path, TOP, LANE, python))
    view(f"{LANE}.gds", lambda path: check_gds(path, LANE, None, python))

    # abstracts
    rest = view(f"{TOP}.lef", lambda path: check_lef(path, TOP, args.threads, scratch))
    if rest:
        pin_sets[f"{TOP}.lef"] = rest[0]
        if top_size and any(abs(gds - lef) > 0.01 for gds, lef in zip(top_size[0], rest[1])):
            failures += 1
            print(f"FAIL {TOP}.gds: outline {top_size[0]} differs from the abstract's {rest[1]}")
    view(f"{LANE}.lef", lambda path: check_lef(path, LANE, args.threads, scratch, shape_l=False))
    # timing views
    for corner in CORNERS:
        rest = view(f"{TOP}_{corner}.lib", lambda path: check_liberty(path, TOP, args.threads, scratch, note=True))
        if rest:
            pin_sets[f"{TOP}_{corner}.lib"] = rest[0]
    for corner in CORNERS:
        view(f"{LANE}_{corner}.lib", lambda path: check_liberty(path, LANE, args.threads, scratch))

    # netlists
    physical_counts = {}
    for level in (TOP, LANE):
        lefs = [lane_lef] if level == TOP else []
        libs = [lane_ss] if level == TOP else []
        for name in (f"{level}.v", f"{level}_logic.v"):
            rest = view(name, lambda path: check_netlist(path, level, args.threads, scratch, lefs, libs))
            if rest:
                if level == TOP:
                    pin_sets[name] = rest[0]
                physical_counts[name] = rest[1]
        full, logic = physical_counts.get(f"{level}.v"), physical_counts.get(f"{level}_logic.v")
        if full is not None and logic is not None and (logic != 0 or full == 0):
            failures += 1
            print(f"FAIL {level}_logic.v: {logic} physical cells left, {full} in the full netlist")

    # parasitics, one extraction corner
    for level in (TOP, LANE):
        libs = [lane_ss] if level == TOP else []
        netlist = folder / f"{level}_logic.v"
        view(f"{level}.spef", lambda path: check_spef(path, level, netlist, args.threads, libs))

    # constraints
    for mode in MODES:
        view(f"{TOP}_{mode}.sdc", lambda path: check_sdc(path, folder / f"{TOP}_logic.v", args.threads, [lane_ss]))

    # pins across views
    if pin_sets:
        reference_name, reference = next(iter(pin_sets.items()))
        for name, pins in pin_sets.items():
            if pins != reference:
                failures += 1
                print(f"FAIL pins: {name} differs from {reference_name} "
                      f"({len(pins - reference)} extra, {len(reference - pins)} missing)")
        print(f"pins: {len(reference)} signal pins, the same in {', '.join(pin_sets)}")

    if failures:
        print(f"check-handoff: {failures} view(s) failed")
        sys.exit(1)
    print("check-handoff: every view read back")


if __name__ == "__main__":
    main()
