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


def run_sessions(command, sessions, settings, out, jobs):
    waiting = list(sessions)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < max(1, jobs):
            kind, mode, corner = waiting.pop(0)
            name = f"{kind}_{mode}_{corner}"
            session_settings = dict(settings[kind], ARRIVALS_KIND=kind, ARRIVALS_MODE=mode,
                                    ARRIVALS_CORNER=corner, ARRIVALS_OUT=str(out / f"{name}.tsv"))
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
               "done": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "arrival":
            (label, port, relative, mean, absolute, tag, loads, pin, source, start_point,
             start_kind) = fields[1:12]
            session["arrival"][(label, port)] = {
                "relative": float(relative), "absolute": float(absolute), "tag": tag, "loads": loads,
                "pin": pin, "source": None if source == "-" else float(source),
                "start": start_point, "start_kind": start_kind}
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
        elif kind not in ("session", "inputs", "mean_all", "unannotated_measured", "columns"):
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


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "port", "group", "corner", "mode", "A_flat", "A_alone", "E"])
        for row in rows:
            values = (["unloaded"] * 3 if row["unloaded"]
                      else [f"{row['flat']:.3f}", f"{row['alone']:.3f}", f"{row['margin']:.3f}"])
            writer.writerow([row["lane"], row["port"], row["group"], row["corner"], row["mode"]] + values)


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def earliest(rows):
    timed = [row for row in rows if not row["unloaded"]]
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
             f"top   {arguments.top_netlist} with {arguments.top_spef}",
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
    parser.add_argument("--raise", dest="raise_", metavar="GROUP=PS",
                        help="add PS to the minimum input delay of one group in the lane session")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    arguments.top_netlist = arguments.top_netlist or str(build / "eco1/eco1.v")
    arguments.top_spef = arguments.top_spef or str(build / "eco1/eco1.spef")
    arguments.lane_netlist = arguments.lane_netlist or str(build / "fold_lane/route.v")
    arguments.lane_spef = arguments.lane_spef or str(build / "fold_lane/route.spef")
    corners = arguments.corners or (CORNERS if arguments.command == "measure" else ["FF"])
    if arguments.raise_:
        match = re.fullmatch(r"(\w+)=(-?[0-9.]+)", arguments.raise_)
        if not match or match.group(1) not in GROUPS:
            parser.error(f"--raise takes GROUP=PS with a group among {', '.join(GROUPS)}")

    out = Path(arguments.out or build / "lane_budgets" / arguments.command)
    out.mkdir(parents=True, exist_ok=True)
    common = {"ARRIVALS_BUILD": str(build), "LANE_NETLIST": arguments.lane_netlist,
              "LANE_SPEF": arguments.lane_spef}
    settings = {"flat": dict(common, TOP_NETLIST=arguments.top_netlist, TOP_SPEF=arguments.top_spef),
                "lane": dict(common, LANE_SDC=arguments.lane_sdc)}
    if arguments.raise_:
        settings["lane"]["ARRIVALS_RAISE"] = arguments.raise_

    # A corner a session: with several corners loaded, the latencies of one
    # mix into another.
    pairs = [(mode, corner) for corner in reversed(CORNERS) if corner in corners for mode in arguments.modes]
    sessions = [(kind, mode, corner) for kind in KINDS for mode, corner in pairs]
    stale = [f"{'_'.join(session)}.{suffix}" for session in sessions for suffix in ("tsv", "log")]
    for name in stale + ["arrivals.csv", "summary.txt"]:
        (out / name).unlink(missing_ok=True)
    results = run_sessions(shlex.split(arguments.timer), sessions, settings, out, arguments.jobs)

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
    except Failure as problem:
        print(f"ERROR {problem}")
        print(f"lane budgets {arguments.command}: ERROR, no verdict")
        return 1

    write_csv(rows, out / "arrivals.csv")
    lines = summary(rows, read, pairs, arguments)
    failed = 0
    if arguments.command == "check":
        verdict, failed = check(rows)
        lines += [""] + verdict
    else:
        negative = [group for group in GROUPS
                    if any(row["group"] == group and not row["unloaded"] and row["margin"] < 0 for row in rows)]
        if negative:
            lines += ["", "Groups whose top arrivals come earlier than the lane's minimum input delay of "
                          "the lane SDC: " + ", ".join(negative)]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"written {out / 'arrivals.csv'} and {out / 'summary.txt'}\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
