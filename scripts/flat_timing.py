#!/usr/bin/env python3
"""Flat timing of the whole chip, one timer session for each mode and corner."""

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
COLUMNS = ["setup_wns", "setup_tns", "setup_failing", "setup_lane_wns", "setup_top_wns",
           "hold_wns", "hold_tns", "hold_failing", "hold_lane_wns", "hold_top_wns"]


def read_figures(path):
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value
    return figures


def start(command, settings, log):
    environment = dict(os.environ, THREADS="1", **settings)
    handle = open(log, "w")
    process = subprocess.Popen(command + ["scripts/flat_timing.tcl"], env=environment,
                               stdout=handle, stderr=subprocess.STDOUT)
    return process, handle, time.monotonic()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script and exits")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", help="default BUILD/flat_timing")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, one thread each")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-spef")
    parser.add_argument("--top-sdc", help="the top's constraints, default those of the released grade")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="read no parasitics for the top, while it is not routed")
    parser.add_argument("--period", help="tighter clock period in ps, to see the check fail")
    arguments = parser.parse_args()

    out = Path(arguments.out or Path(arguments.build) / "flat_timing")
    out.mkdir(parents=True, exist_ok=True)
    settings = {"FLAT_BUILD": arguments.build, "FLAT_DIR": str(out)}
    for option, variable in [("top_netlist", "TOP_NETLIST"), ("top_spef", "TOP_SPEF"),
                             ("lane_netlist", "LANE_NETLIST"), ("lane_spef", "LANE_SPEF"), ("top_sdc", "TOP_SDC"),
                             ("period", "FLAT_PERIOD")]:
        if getattr(arguments, option):
            settings[variable] = getattr(arguments, option)
    if arguments.no_top_spef:
        settings["FLAT_NO_TOP_SPEF"] = "1"

    # SESSIONS
    # A corner a session: with several corners loaded, the latencies of one
    # mix into the checks of another.
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    for mode, corner in sessions:
        for suffix in ("txt", "rpt", "log"):
            (out / f"{mode}_{corner}.{suffix}").unlink(missing_ok=True)
    command = shlex.split(arguments.timer)
    waiting = list(sessions)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < max(1, arguments.jobs):
            mode, corner = waiting.pop(0)
            log = out / f"{mode}_{corner}.log"
            process, handle, began = start(command, dict(settings, FLAT_MODE=mode, FLAT_CORNER=corner), log)
            running[process.pid] = (mode, corner, handle, began)
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        mode, corner, handle, began = running.pop(pid)
        handle.close()
        results[(mode, corner)] = {
            "code": os.waitstatus_to_exitcode(status),
            "seconds": time.monotonic() - began,
            "peak_mb": usage.ru_maxrss / 1024,
        }

    # TABLE
    failed = 0
    first = read_figures(out / f"{sessions[0][0]}_{sessions[0][1]}.txt")
    for key in ("top_netlist", "top_spef", "lane_netlist", "lane_spef"):
        print(f"{key:13} {first.get(key, '?')}")
    if first.get("top_spef") == "none":
        print(f"THE TOP IS UNANNOTATED: {first.get('unannotated_top_drivers', '?')} of its drivers carry pin loads only,"
              " so these figures are not sign-off figures")
    print()
    header = ["mode", "corner"] + COLUMNS + ["seconds", "peak_mb", "verdict"]
    rows = [header]
    for mode, corner in sessions:
        result = results[(mode, corner)]
        figures = read_figures(out / f"{mode}_{corner}.txt")
        complete = "failures" in figures
        passed = result["code"] == 0 and complete and figures["failures"] == "0"
        if not passed:
            failed += 1
        verdict = "PASS" if passed else ("FAIL" if complete else f"ERROR {result['code']}")
        rows.append([mode, corner] + [figures.get(column, "-") for column in COLUMNS]
                    + [f"{result['seconds']:.0f}", f"{result['peak_mb']:.0f}", verdict])
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    table = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows)
    print(table)
    (out / "summary.txt").write_text(table + "\n")

    for mode, corner in sessions:
        log = (out / f"{mode}_{corner}.log").read_text(errors="replace").splitlines()
        problems = [line for line in log if ": FAIL" in line or line.startswith("Error")]
        for line in problems:
            print(line)
    print(f"flat timing: {len(sessions) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
