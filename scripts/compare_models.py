#!/usr/bin/env python3
"""The top's timing models against its own timing on the routed netlist and SPEF, port by port."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "carlow_fri"
CORNERS = ("SS", "FF")
SIDES = ("model", "model_derated", "block")
TCL = Path(__file__).with_suffix(".tcl")
TIMEOUT = 1800

CLASSES = (
    ("in_data", r"in_data\[\d+\]"),
    ("in_valid, in_last", r"in_(valid|last)"),
    ("out_ready", r"out_ready"),
    ("in_ready", r"in_ready"),
    ("out_data", r"out_data\[\d+\]"),
    ("out_valid, out_last", r"out_(valid|last)"),
    ("status_error", r"status_error"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
)

# Each check in the same unit as the model: setup and hold at an input
# (period less the slack, and less the slack), clock to output at an output.
PERIOD = 680.0
UNCERTAINTY = {"max": 20.0, "min": 8.0}


class CompareError(Exception):
    pass


def ports_of(netlist):
    text = Path(netlist).read_text()
    start = text.find(f"module {TOP} ")
    end = text.find("\n wire ", start)
    if start < 0 or end < 0:
        raise CompareError(f"no module {TOP} with wires in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text[start:end], re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        raise CompareError(f"no ports in {netlist}")
    return ports


def write_wrapper(ports, path):
    lines = [f"module {TOP}_model ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {TOP} u_model (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def session(side, corner, handoff, wrapper, out, threads):
    env = dict(os.environ, SIDE=side.split("_")[0], DERATE=str(int(side.endswith("derated"))), CORNER=corner,
               HANDOFF=str(handoff), WRAPPER=str(wrapper), OUT=str(out), PERIOD=f"{PERIOD:g}")
    start = time.time()
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(TCL)],
                                env=env, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CompareError(f"{side} {corner} timed out")
    log = out.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "compare_models:" not in result.stdout:
        raise CompareError(f"{side} {corner} failed, see {log}")
    return time.time() - start


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[2] == "none":
            figures[(words[0], words[1])] = None
        else:
            figures[(words[0], words[1])] = (float(words[2]), words[3] == "1", words[4])
    return figures


def class_of(port):
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, port):
            return name
    return None


def main():
    global PERIOD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the figures of an earlier run")
    parser.add_argument("--period", type=float, default=PERIOD, help="clock period in ps of the grade handed off")
    args = parser.parse_args()
    PERIOD = args.period
    work = args.handoff / "compare"
    work.mkdir(parents=True, exist_ok=True)

    ports = ports_of(args.handoff / f"{TOP}_logic.v")
    directions = {}
    for direction, width, name in ports:
        match = re.match(r"\[(\d+):(\d+)\]", width)
        bits = [f"{name}[{bit}]" for bit in range(int(match.group(2)), int(match.group(1)) + 1)] if match else [name]
        for bit in bits:
            directions[bit] = direction
    wrapper = work / f"{TOP}_model.v"
    write_wrapper(ports, wrapper)

    figures = {}
    for corner in CORNERS:
        for side in SIDES:
            out = work / f"{side}_{corner}.txt"
            if not (args.reuse and out.exists()):
                seconds = session(side, corner, args.handoff, wrapper, out, args.threads)
                print(f"{side} {corner}: {seconds:.0f} s", flush=True)
            figures[side, corner] = read_figures(out)

    # Positive differences mean the model is pessimistic: it asks for more
    # setup or hold, or gives a later clock to output at max and an earlier
    # one at min.
    kinds = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "clock to output max", ("output", "min"): "clock to output min"}
    rows = []
    missing = []
    for corner in CORNERS:
        block = figures["block", corner]
        for port, direction in sorted(directions.items()):
            group = class_of(port)
            if group is None:
                continue
            for delay in ("max", "min"):
                key = (port, delay)
                kind = kinds[direction, delay]
                models = [figures[side, corner].get(key) for side in SIDES[:2]]
                if block.get(key) is None or None in models:
                    missing.append((corner, port, kind, block.get(key) is not None, models[0] is not None))
                    continue
                block_value, sram, endpoint = block[key]
                checks = []
                for value in [block_value] + [model[0] for model in models]:
                    if direction == "input":
                        checks.append(PERIOD - value if delay == "max" else -value)
                    else:
                        checks.append(value)
                sign = -1 if (direction, delay) == ("output", "min") else 1
                differences = [sign * (check - checks[0]) for check in checks[1:]]
                rows.append((corner, group, kind, port, checks, differences, sram, endpoint))

    table = work / "ports.tsv"
    with table.open("w") as handle:
        handle.write("corner\tclass\tcheck\tport\tblock_ps\tmodel_ps\tmodel_derated_ps\tdifference_ps"
                     "\tdifference_derated_ps\tthrough_sram\tblock_endpoint\n")
        for corner, group, kind, port, checks, differences, sram, endpoint in rows:
            handle.write(f"{corner}\t{group}\t{kind}\t{port}\t" + "\t".join(f"{value:.1f}" for value in checks)
                         + "\t" + "\t".join(f"{value:+.1f}" for value in differences) + f"\t{int(sram)}\t{endpoint}\n")

    print(f"{'corner':6} {'class':19} {'check':19} {'ports':>5} {'block':>7}  {'model':>7} {'largest':>8} {'port':14}"
          f"  {'derated':>7} {'largest':>8} {'port':14} {'sram':>4}")
    summary = {}
    for row in rows:
        summary.setdefault(row[:3], []).append(row)
    for (corner, group, kind), members in summary.items():
        plain = max(members, key=lambda row: abs(row[5][0]))
        derated = max(members, key=lambda row: abs(row[5][1]))
        srams = sum(row[6] for row in members)
        print(f"{corner:6} {group:19} {kind:19} {len(members):5d} {plain[4][0]:7.1f}  {plain[4][1]:7.1f} "
              f"{plain[5][0]:+8.1f} {plain[3]:14}  {derated[4][2]:7.1f} {derated[5][1]:+8.1f} {derated[3]:14} {srams:4d}")
    absent = {}
    for corner, port, kind, in_block, in_model in missing:
        absent.setdefault((corner, class_of(port), kind, in_block, in_model), []).append(port)
    for (corner, group, kind, in_block, in_model), names in absent.items():
        print(f"no figure: {corner} {group} {kind} on {len(names)} ports ({names[0]} and others): "
              f"block {'has one' if in_block else 'has none'}, model {'has one' if in_model else 'has none'}")
    print(f"compare-models: {len(rows)} port checks compared, {len(missing)} without a figure on one side; table {table}")


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        sys.exit(f"compare-models: {error}")
