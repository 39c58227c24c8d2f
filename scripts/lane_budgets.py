#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from pathlib import Path

GROUPS = ["gather_data", "gather_beta", "gather_inverse", "gather_tag", "gather_valid", "gather_arity8",
          "rst_n", "scan_in"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
KINDS = ["flat", "lane"]
TOP_SDC = "constraints/carlow_fri.sdc"
ORDINARY_STARTS = ("rising edge-triggered flip-flop", "input port")


class Failure(Exception):
    pass


def group_of(port):
    match = re.fullmatch(r"(\w+?)(\[(\d+)\])?", port)
    if not match or match.group(1) not in GROUPS:
        raise Failure(f"lane input {port} belongs to no group")
    return match.group(1)


def port_key(port):
    match = re.fullmatch(r"(\w+?)(\[(\d+)\])?", port)
    return GROUPS.index(match.group(1)), int(match.group(3) or 0)


def signed(value):
    return f"{value:+.1f}"


# SESSIONS

def start(command, settings, log):
    environment = dict(os.environ, THREADS="1", **settings)
    handle = open(log, "w")
    process = subprocess.Popen(command + ["scripts/lane_arrivals.tcl"], env=environment,
                               stdout=handle, stderr=subprocess.STDOUT)
    return process, handle, time.monotonic()


def run_sessions(command, sessions, settings, out, jobs, latest=()):
    waiting = list(sessions)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < max(1, jobs):
            kind, mode, corner = waiting.pop(0)
            name = f"{kind}_{mode}_{corner}"
            session_settings = dict(settings[kind], ARRIVALS_KIND=kind, ARRIVALS_MODE=mode,
                                    ARRIVALS_CORNER=corner, ARRIVALS_OUT=str(out / f"{name}.tsv"))
            if (mode, corner) in latest:
                session_settings["ARRIVALS_LATEST"] = "1"
            process, handle, began = start(command, session_settings, out / f"{name}.log")
            running[process.pid] = ((kind, mode, corner), handle, began)
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        session, handle, began = running.pop(pid)
        handle.close()
        code = os.waitstatus_to_exitcode(status)
        seconds = time.monotonic() - began
        results[session] = code
        print(f"{'_'.join(session)}: exit {code}, {seconds:.0f} s, {usage.ru_maxrss / 1024:.0f} MB", flush=True)
    return results


def read_session(path):
    if not path.exists():
        raise Failure(f"{path} is missing")
    session = {"arrival": {}, "unloaded": set(), "mean": {}, "budget": {}, "reference": [], "raise": None,
               "done": False, "latest": {}, "latest_none": set(), "budget_max": {},
               "latest_timed": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("arrival", "latest"):
            (label, port, relative, mean, absolute, tag, loads, pin, source, start_point,
             start_kind) = fields[1:12]
            session[kind][(label, port)] = {
                "relative": float(relative), "absolute": float(absolute), "tag": tag, "loads": loads,
                "pin": pin, "source": None if source == "-" else float(source),
                "start": start_point, "start_kind": start_kind}
        elif kind == "latest_none":
            session["latest_none"].add((fields[1], fields[2]))
        elif kind == "budget_max":
            session["budget_max"][fields[1]] = float(fields[2])
        elif kind == "latest_timed":
            session["latest_timed"] = int(fields[1])
        elif kind == "unloaded":
            session["unloaded"].add((fields[1], fields[2]))
        elif kind == "mean":
            session["mean"][fields[1]] = float(fields[2])
        elif kind == "budget":
            session["budget"][fields[1]] = float(fields[2])
        elif kind == "reference":
            session["reference"].append((fields[1], float(fields[2]), float(fields[3])))
        elif kind == "raise":
            session["raise"] = (fields[1], int(fields[2]), float(fields[3]))
        elif kind == "done":
            session["done"] = True
        elif kind not in ("session", "inputs", "mean_all", "unannotated_measured", "unconnected_drivers", "columns",
                          "latest_columns"):
            raise Failure(f"{path} line {number}: unknown record {kind}")
    if not session["done"]:
        raise Failure(f"{path} is incomplete")
    return session


# COMBINATION
# The lane session names its one lane fold_lane. Both sessions must find
# the same loads under the same port, or the names went astray.

def combine(flat, lane, mode, corner):
    lanes = sorted(flat["mean"])
    lane_ports = {port for _, port in lane["arrival"]} | {port for _, port in lane["unloaded"]}
    rows = []
    problems = []
    for label in lanes:
        flat_ports = ({port for name, port in flat["arrival"] if name == label}
                      | {port for name, port in flat["unloaded"] if name == label})
        if flat_ports != lane_ports:
            problems.append(f"{label} {mode} {corner}: inputs differ from the lane's: "
                            f"{sorted(flat_ports ^ lane_ports)[:5]}")
            continue
        for port in sorted(lane_ports, key=port_key):
            top = flat["arrival"].get((label, port))
            alone = lane["arrival"].get(("fold_lane", port))
            if top is None and alone is None:
                rows.append({"lane": label, "port": port, "group": group_of(port), "corner": corner, "mode": mode,
                             "unloaded": True})
                continue
            if top is None or alone is None or top["loads"] != alone["loads"]:
                problems.append(f"{label} {port} {mode} {corner}: loads differ, flat "
                                f"{top['loads'] if top else 'none'}, lane {alone['loads'] if alone else 'none'}")
                continue
            rows.append({"lane": label, "port": port, "group": group_of(port), "corner": corner, "mode": mode,
                         "unloaded": False, "flat": top["relative"], "alone": alone["relative"],
                         "margin": top["relative"] - alone["relative"], "top": top, "lane_row": alone})
    if problems:
        raise Failure("\n".join(problems[:20]))
    return rows


# LATEST ARRIVALS
# The lane SDC counts a maximum input delay from the late clock arrival at
# its reference register, through its own driving cell and port wire, just
# as it counts a minimum delay. L therefore takes out A_alone, the lane's
# own arrival at a delay of 0, or the budget would pay for those twice
# (about 23 ps at SS). A_alone at 0 is the lane session's arrival less the
# SDC's maximum delay, since an input delay only shifts the port. A session
# with the maximum delay set to 0 is no shortcut, because a maximum under
# the minimum delay makes the timer swap the two.

def combine_latest(flat, lane, corner):
    lanes = sorted(flat["mean"])
    lane_ports = {port for _, port in lane["arrival"]} | {port for _, port in lane["unloaded"]}
    problems = []
    for name, session in (("flat", flat), ("lane", lane)):
        if session["latest_timed"] is None:
            problems.append(f"{name} func {corner}: no latest arrivals were measured")
        elif (session["latest_timed"] != len(session["latest"])
              or set(session["latest"]) | session["latest_none"] != set(session["arrival"])):
            problems.append(f"{name} func {corner}: {session['latest_timed']} latest arrivals timed, "
                            f"{len(session['latest'])} recorded and {len(session['latest_none'])} without a "
                            f"max path, against {len(session['arrival'])} earliest")
    if problems:
        raise Failure("\n".join(problems))
    rows = []
    for label in lanes:
        ports = ({port for name, port in flat["arrival"] if name == label}
                 | {port for name, port in flat["unloaded"] if name == label})
        if ports != lane_ports:
            problems.append(f"{label} func {corner}: inputs differ from the lane's: {sorted(ports ^ lane_ports)[:5]}")
            continue
        for port in sorted(ports, key=port_key):
            base = {"lane": label, "port": port, "group": group_of(port), "corner": corner, "mode": "func"}
            if (label, port) in flat["unloaded"]:
                rows.append(dict(base, unloaded=True, no_path=False))
                continue
            without = ((label, port) in flat["latest_none"], ("fold_lane", port) in lane["latest_none"])
            if all(without):
                rows.append(dict(base, unloaded=False, no_path=True))
                continue
            if any(without):
                level = "top" if without[0] else "lane"
                problems.append(f"{label} {port} func {corner}: no max path reaches the loads in the {level} "
                                f"session alone")
                continue
            top = flat["latest"].get((label, port))
            alone = lane["latest"].get(("fold_lane", port))
            if top is None or alone is None or top["loads"] != alone["loads"]:
                problems.append(f"{label} {port} func {corner}: loads differ on the max path, flat "
                                f"{top['loads'] if top else 'none'}, lane {alone['loads'] if alone else 'none'}")
                continue
            budget = lane["budget_max"].get(port)
            if budget is None:
                problems.append(f"{label} {port} func {corner}: the lane SDC gives no maximum input delay")
                continue
            alone_at_zero = alone["relative"] - budget
            arrival = top["relative"] - alone_at_zero
            rows.append(dict(base, unloaded=False, no_path=False, flat=top["relative"], alone=alone_at_zero,
                             latest=arrival, budget=budget, margin=budget - arrival, top=top, lane_row=alone))
    if problems:
        raise Failure("\n".join(problems[:20]))
    return rows


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "port", "group", "corner", "mode", "A_flat", "A_alone", "E"])
        for row in rows:
            values = (["unloaded"] * 3 if row["unloaded"]
                      else [f"{row['flat']:.3f}", f"{row['alone']:.3f}", f"{row['margin']:.3f}"])
            writer.writerow([row["lane"], row["port"], row["group"], row["corner"], row["mode"]] + values)


def write_latest_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "port", "group", "corner", "mode", "A_flat", "A_alone", "L", "budget", "margin"])
        for row in rows:
            if row["unloaded"] or row["no_path"]:
                values = ["unloaded" if row["unloaded"] else "no max path"] * 5
            else:
                values = [f"{row[key]:.3f}" for key in ("flat", "alone", "latest", "budget", "margin")]
            writer.writerow([row["lane"], row["port"], row["group"], row["corner"], row["mode"]] + values)


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def earliest(rows):
    timed = [row for row in rows if not row["unloaded"]]
    return min(timed, key=lambda row: row["margin"]) if timed else None


def latest(rows):
    timed = [row for row in rows if not row["unloaded"] and not row["no_path"]]
    return min(timed, key=lambda row: row["margin"]) if timed else None


def where(row, with_session=False):
    text = f"{row['lane']}/{row['port']}"
    return f"{text} ({row['corner']} {row['mode']})" if with_session else text


def compressed(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


# SUMMARY

def summary(rows, sessions, pairs, arguments):
    lines = [f"lane input arrivals, {arguments.command}, lane SDC {arguments.lane_sdc}",
             f"top   {arguments.top_netlist} with {arguments.top_spef}"
             + (f", top SDC {arguments.top_sdc}" if arguments.top_sdc != TOP_SDC else ""),
             f"lanes {arguments.lane_netlist} with {arguments.lane_spef}"]
    if arguments.raise_:
        lines.append(f"raised in the lane session: {arguments.raise_}")
    lines += ["", "Earliest E in ps, the top's arrival less the lane's, and where it falls:", ""]

    header = ["group", "budget"] + [f"{corner} {mode}" for mode, corner in pairs] + ["all", "at"]
    matrix = [header]
    detail = [["group", "corner", "mode", "E", "A_flat", "A_alone", "input", "start point"]]
    for group in GROUPS:
        group_rows = [row for row in rows if row["group"] == group]
        budgets = {sessions[("lane", mode, corner)]["budget"].get(row["port"])
                   for row in group_rows for mode, corner in pairs if row["mode"] == mode and row["corner"] == corner}
        budgets.discard(None)
        budget = ("/".join(f"{value:g}" for value in sorted(budgets))) if budgets else "-"
        cells = [group, budget]
        for mode, corner in pairs:
            best = earliest([row for row in group_rows if row["mode"] == mode and row["corner"] == corner])
            cells.append(signed(best["margin"]) if best else "-")
            if best:
                detail.append([group, corner, mode, signed(best["margin"]), signed(best["flat"]),
                               signed(best["alone"]), where(best), best["top"]["start"]])
        best = earliest(group_rows)
        cells += [signed(best["margin"]), where(best, True)] if best else ["-", "no loads"]
        matrix.append(cells)
    lines += table(matrix) + [""] + table(detail)

    # Lanes side by side
    lines += ["", "Earliest E of each lane over every corner and mode:", ""]
    lanes = sorted({row["lane"] for row in rows})
    side = [["group"] + lanes + ["largest difference at one input"]]
    for group in GROUPS:
        cells = [group]
        for label in lanes:
            best = earliest([row for row in rows if row["group"] == group and row["lane"] == label])
            cells.append(signed(best["margin"]) if best else "-")
        paired = {}
        for row in rows:
            if row["group"] == group and not row["unloaded"]:
                paired.setdefault((row["port"], row["corner"], row["mode"]), {})[row["lane"]] = row["flat"]
        gaps = [(abs(values[lanes[0]] - values[lanes[-1]]), key) for key, values in paired.items()
                if len(values) == len(lanes)]
        if gaps:
            gap, (port, corner, mode) = max(gaps)
            cells.append(f"{gap:.1f} ps at {port} ({corner} {mode})")
        else:
            cells.append("-")
        side.append(cells)
    lines += table(side)

    # Lane sessions: reference register and the lane's own input path
    lines += ["", "Lane alone: mean clock arrival, the reference register of the input delays, and A_alone", ""]
    alone = [["corner", "mode", "mean", "ref early-mean", "ref mid-mean", "A_alone min", "median", "max",
              "driver and wire median"]]
    for mode, corner in pairs:
        session = sessions[("lane", mode, corner)]
        mean = session["mean"]["fold_lane"]
        references = session["reference"]
        values = [row["relative"] for row in session["arrival"].values()]
        wires = [row["absolute"] - row["source"] for row in session["arrival"].values() if row["source"] is not None]
        early = "/".join(f"{reference[1] - mean:+.1f}" for reference in references) or "-"
        middle = "/".join(f"{(reference[1] + reference[2]) / 2 - mean:+.1f}" for reference in references) or "-"
        alone.append([corner, mode, f"{mean:.1f}", early, middle, signed(min(values)),
                      signed(statistics.median(values)), signed(max(values)),
                      f"{statistics.median(wires):.2f}" if wires else "-"])
    lines += table(alone)
    references = sorted({reference[0] for session in sessions.values() for reference in session["reference"]})
    lines.append("reference registers: " + ", ".join(references))

    lines += ["", "Flat: mean clock arrival of each lane's own registers", ""]
    means = [["corner", "mode"] + lanes]
    for mode, corner in pairs:
        session = sessions[("flat", mode, corner)]
        means.append([corner, mode] + [f"{session['mean'][label]:.1f}" for label in lanes])
    lines += table(means)

    # Unloaded inputs and unusual arrivals
    lines += ["", "Inputs without loads inside the lane (not measured):"]
    for group in GROUPS:
        unloaded = {}
        for row in rows:
            if row["group"] == group and row["unloaded"]:
                bit = port_key(row["port"])[1]
                unloaded.setdefault(row["lane"], set()).add(bit)
        for label, bits in sorted(unloaded.items()):
            lines.append(f"  {label} {group}: {compressed(bits)}")

    starts = {}
    unusual = []
    for row in rows:
        if row["unloaded"]:
            continue
        top = row["top"]
        kind = top["start_kind"].split(" clocked by")[0]
        starts.setdefault((row["group"], kind), set()).add(top["start"])
        if (not kind.startswith(ORDINARY_STARTS) or top["tag"].split()[:2] != ["clk", "^"]
                or "path arrives" in top["start_kind"]):
            unusual.append(f"  {where(row, True)}: {top['start']} ({top['start_kind']}), tag {top['tag']}")
    lines += ["", "Start points of the earliest flat arrivals:"]
    for (group, kind), points in sorted(starts.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1])):
        example = sorted(points)[0]
        lines.append(f"  {group}: {len(points)} {kind}, e.g. {example}")
    lines += ["", f"Arrivals from other start points or clock edges: {len(unusual)}"] + unusual[:40]
    return lines


def latest_summary(rows, latest_rows, sessions, pairs, latest_pairs):
    lines = ["", "Input delays that the top's arrivals call for, in ps, each group over both lanes. E0 is the",
             "earliest arrival at a minimum input delay of 0 (E plus the lane SDC's minimum delay), L the",
             "latest at a maximum delay of 0, and margin the maximum delay less L:", ""]
    header = (["group", "min"] + [f"{corner} {mode} E0" for mode, corner in pairs] + ["max"]
              + [f"{corner} func L" for _, corner in latest_pairs] + ["margin", "at"])
    matrix = [header]
    detail = [["group", "corner", "L", "A_flat", "A_alone", "max", "margin", "input", "start point"]]
    for group in GROUPS:
        minimum = {sessions[("lane", mode, corner)]["budget"].get(row["port"])
                   for row in rows for mode, corner in pairs
                   if row["group"] == group and row["mode"] == mode and row["corner"] == corner}
        maximum = {sessions[("lane", "func", row["corner"])]["budget_max"].get(row["port"])
                   for row in latest_rows if row["group"] == group and not row["unloaded"]}
        cells = [group, "/".join(f"{value:g}" for value in sorted(minimum - {None})) or "-"]
        for mode, corner in pairs:
            timed = [row for row in rows if row["group"] == group and row["mode"] == mode
                     and row["corner"] == corner and not row["unloaded"]]
            budgets = sessions[("lane", mode, corner)]["budget"]
            if timed and all(row["port"] in budgets for row in timed):
                cells.append(signed(min(row["margin"] + budgets[row["port"]] for row in timed)))
            else:
                cells.append("-")
        cells.append("/".join(f"{value:g}" for value in sorted(maximum - {None})) or "-")
        for _, corner in latest_pairs:
            group_rows = [row for row in latest_rows if row["group"] == group and row["corner"] == corner]
            timed = [row for row in group_rows if not row["unloaded"] and not row["no_path"]]
            if timed:
                cells.append(signed(max(row["latest"] for row in timed)))
            else:
                cells.append("none" if any(row["no_path"] for row in group_rows) else "-")
            worst = latest(timed)
            if worst:
                detail.append([group, corner, signed(worst["latest"]), signed(worst["flat"]), signed(worst["alone"]),
                               f"{worst['budget']:g}", signed(worst["margin"]), where(worst), worst["top"]["start"]])
        worst = latest([row for row in latest_rows if row["group"] == group])
        cells += [signed(worst["margin"]), where(worst, True)] if worst else ["-", "no max path or no loads"]
        matrix.append(cells)
    lines += table(matrix)
    none = sorted({row["group"] for row in latest_rows if row["no_path"]}, key=GROUPS.index)
    if none:
        lines += ["", "none: neither the top nor the lane times a max path to the group's loads in func, so its "
                      "maximum delay bounds nothing: " + ", ".join(none)]
    lines += ["", "Latest L of each group and corner, at the input with the least margin:", ""]
    lines += table(detail)

    lines += ["", "Lane alone on the max path: the reference register's late arrival and A_alone", ""]
    alone = [["corner", "mean", "ref late-mean", "A_alone min", "median", "max", "driver and wire median"]]
    for _, corner in latest_pairs:
        session = sessions[("lane", "func", corner)]
        mean = session["mean"]["fold_lane"]
        values = [row["relative"] - session["budget_max"][port] for (_, port), row in session["latest"].items()]
        wires = [row["absolute"] - row["source"] for row in session["latest"].values() if row["source"] is not None]
        late = "/".join(f"{reference[2] - mean:+.1f}" for reference in session["reference"]) or "-"
        alone.append([corner, f"{mean:.1f}", late, signed(min(values)), signed(statistics.median(values)),
                      signed(max(values)), f"{statistics.median(wires):.2f}" if wires else "-"])
    lines += table(alone)

    starts = {}
    unusual = []
    for row in latest_rows:
        if row["unloaded"] or row["no_path"]:
            continue
        top = row["top"]
        kind = top["start_kind"].split(" clocked by")[0]
        starts.setdefault((row["group"], kind), set()).add(top["start"])
        if (not kind.startswith(ORDINARY_STARTS) or top["tag"].split()[:2] != ["clk", "^"]
                or "path arrives" in top["start_kind"]):
            unusual.append(f"  {where(row, True)}: {top['start']} ({top['start_kind']}), tag {top['tag']}")
    lines += ["", "Start points of the latest flat arrivals:"]
    for (group, kind), points in sorted(starts.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1])):
        lines.append(f"  {group}: {len(points)} {kind}, e.g. {sorted(points)[0]}")
    lines += ["", f"Latest arrivals from other start points or clock edges: {len(unusual)}"] + unusual[:40]
    return lines


def check_latest(rows):
    lines = []
    counts = {"passed": 0, "failed": 0, "without a max path": 0}
    for group in GROUPS:
        loaded = [row for row in rows if row["group"] == group and not row["unloaded"]]
        group_rows = [row for row in loaded if not row["no_path"]]
        worst = latest(group_rows)
        if worst is None:
            if loaded:
                lines.append(f"NONE  maximum delay {group}: neither level times a max path to any of its "
                             f"{len(loaded)} loaded inputs in func, so the delay bounds nothing")
                counts["without a max path"] += 1
            else:
                lines.append(f"FAIL  maximum delay {group}: no input of the group was timed")
                counts["failed"] += 1
            continue
        text = (f"L {signed(worst['latest'])} ps against {worst['budget']:g} at {where(worst, True)}, "
                f"margin {signed(worst['margin'])} ps")
        if len(group_rows) < len(loaded):
            text += f", {len(loaded) - len(group_rows)} inputs without a max path"
        above = [row for row in group_rows if row["margin"] < 0]
        if above:
            counts["failed"] += 1
            lines.append(f"FAIL  maximum delay {group}: {text}, {len(above)} of {len(group_rows)} arrivals above it")
        else:
            counts["passed"] += 1
            lines.append(f"PASS  maximum delay {group}: {text}")
    lines.append("maximum delays: " + ", ".join(f"{count} {word}" for word, count in counts.items()))
    return lines, counts["failed"]


def check(rows):
    lines = []
    failed = 0
    for group in GROUPS:
        group_rows = [row for row in rows if row["group"] == group and not row["unloaded"]]
        best = earliest(group_rows)
        if best is None:
            lines.append(f"FAIL  budget {group}: no input of the group was timed")
            failed += 1
            continue
        below = [row for row in group_rows if row["margin"] < 0]
        if below:
            failed += 1
            lines.append(f"FAIL  budget {group}: E {signed(best['margin'])} ps at {where(best, True)}, "
                         f"{len(below)} of {len(group_rows)} arrivals below the budget")
        else:
            lines.append(f"PASS  budget {group}: E {signed(best['margin'])} ps at {where(best, True)}")
    lines.append(f"budgets: {len(GROUPS) - failed} passed, {failed} failed")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["measure", "check"])
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script and exits")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", help="default BUILD/lane_budgets/COMMAND")
    parser.add_argument("--jobs", type=int, default=6, help="sessions side by side, one thread each")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, help="default SS TT FF to measure, FF to check")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-spef")
    parser.add_argument("--lane-sdc", default="constraints/fold_lane.sdc")
    parser.add_argument("--top-sdc", default=TOP_SDC)
    parser.add_argument("--latest", action="store_true",
                        help="also time the latest arrivals in func, which check holds to the lane SDC's maximum delays")
    parser.add_argument("--latest-corners", nargs="+", choices=CORNERS,
                        help="default SS TT to measure, SS to check")
    parser.add_argument("--raise", dest="raise_", metavar="GROUP=PS",
                        help="add PS to the minimum input delay of one group in the lane session")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    arguments.top_netlist = arguments.top_netlist or str(build / "eco1/eco1.v")
    arguments.top_spef = arguments.top_spef or str(build / "eco1/eco1.spef")
    arguments.lane_netlist = arguments.lane_netlist or str(build / "fold_lane/route.v")
    arguments.lane_spef = arguments.lane_spef or str(build / "fold_lane/route.spef")
    corners = arguments.corners or (CORNERS if arguments.command == "measure" else ["FF"])
    if arguments.latest_corners and not arguments.latest:
        parser.error("--latest-corners needs --latest")
    latest_corners = arguments.latest_corners or (["SS", "TT"] if arguments.command == "measure" else ["SS"])
    if arguments.raise_:
        match = re.fullmatch(r"(\w+)=(-?[0-9.]+)", arguments.raise_)
        if not match or match.group(1) not in GROUPS:
            parser.error(f"--raise takes GROUP=PS with a group among {', '.join(GROUPS)}")

    out = Path(arguments.out or build / "lane_budgets" / arguments.command)
    out.mkdir(parents=True, exist_ok=True)
    common = {"ARRIVALS_BUILD": str(build), "LANE_NETLIST": arguments.lane_netlist,
              "LANE_SPEF": arguments.lane_spef}
    settings = {"flat": dict(common, TOP_NETLIST=arguments.top_netlist, TOP_SPEF=arguments.top_spef,
                             TOP_SDC=arguments.top_sdc),
                "lane": dict(common, LANE_SDC=arguments.lane_sdc)}
    if arguments.raise_:
        settings["lane"]["ARRIVALS_RAISE"] = arguments.raise_

    # A corner a session: with several corners loaded, the latencies of one
    # mix into another.
    pairs = [(mode, corner) for corner in reversed(CORNERS) if corner in corners for mode in arguments.modes]
    latest_pairs = [("func", corner) for corner in CORNERS if corner in latest_corners] if arguments.latest else []
    extra = [pair for pair in latest_pairs if pair not in pairs]
    sessions = [(kind, mode, corner) for kind in KINDS for mode, corner in pairs + extra]
    stale = [f"{'_'.join(session)}.{suffix}" for session in sessions for suffix in ("tsv", "log")]
    for name in stale + ["arrivals.csv", "summary.txt", "latest.csv"]:
        (out / name).unlink(missing_ok=True)
    results = run_sessions(shlex.split(arguments.timer), sessions, settings, out, arguments.jobs, latest_pairs)

    try:
        failed = [session for session in sessions if results[session] != 0]
        if failed:
            for kind, mode, corner in failed:
                log = (out / f"{kind}_{mode}_{corner}.log").read_text(errors="replace").splitlines()
                for line in log:
                    if ": FAIL" in line or line.startswith("Error"):
                        print(line)
            raise Failure(f"{len(failed)} of {len(sessions)} sessions failed")
        read = {session: read_session(out / f"{'_'.join(session)}.tsv") for session in sessions}
        rows = []
        for mode, corner in pairs:
            rows += combine(read[("flat", mode, corner)], read[("lane", mode, corner)], mode, corner)
        latest_rows = []
        for mode, corner in latest_pairs:
            latest_rows += combine_latest(read[("flat", mode, corner)], read[("lane", mode, corner)], corner)
    except Failure as problem:
        print(f"ERROR {problem}")
        print(f"lane budgets {arguments.command}: ERROR, no verdict")
        return 1

    write_csv(rows, out / "arrivals.csv")
    lines = summary(rows, read, pairs, arguments)
    if latest_pairs:
        write_latest_csv(latest_rows, out / "latest.csv")
        lines += latest_summary(rows, latest_rows, read, pairs, latest_pairs)
    failed = 0
    if arguments.command == "check":
        verdict, failed = check(rows)
        lines += [""] + verdict
        if latest_pairs:
            verdict, failed_latest = check_latest(latest_rows)
            lines += [""] + verdict
            failed += failed_latest
    else:
        negative = [group for group in GROUPS
                    if any(row["group"] == group and not row["unloaded"] and row["margin"] < 0 for row in rows)]
        if negative:
            lines += ["", "Groups whose top arrivals come earlier than the lane's minimum input delay of "
                          "the lane SDC: " + ", ".join(negative)]
        late = [group for group in GROUPS
                if any(row["group"] == group and not row["unloaded"] and not row["no_path"] and row["margin"] < 0
                       for row in latest_rows)]
        if late:
            lines += ["", "Groups whose top arrivals come later than the lane's maximum input delay of "
                          "the lane SDC: " + ", ".join(late)]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    if latest_pairs:
        print(f"written {out / 'arrivals.csv'}, {out / 'latest.csv'} and {out / 'summary.txt'}\n")
    else:
        print(f"written {out / 'arrivals.csv'} and {out / 'summary.txt'}\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
