#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

from check_usage import LANE, InputError, kit, read_def, read_lef, share, tally
from hold_cells import HOLD, read_netlist

CORNERS = ["TT", "SS", "FF"]
LEVELS = ["chip", "lane"]


def read_figures(path):
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value
    return figures


# CELLS
# Standard cells, their area and SLVT share and the hold cells, from the
# DEF when one is given and from the netlist otherwise. Fill, decap and tap
# cells are left out as check_usage leaves them out.
def cell_figures(path, masters, sites, build, lef_dir):
    if path.suffix == ".def":
        design = read_def(path)
    else:
        _, instances = read_netlist(path)
        design = {"components": [(name, master) for name, master, _ in instances]}
    for master in sorted({master for _, master in design["components"]} - masters.keys()):
        lef = build / LANE / "views" / f"{LANE}.lef" if master == LANE else lef_dir / f"{master}.lef"
        if lef.is_file():
            read_lef(lef, masters, sites)
    usage = tally(design, masters, path)
    hold = [master for name, master in design["components"] if HOLD.match(name)]
    return {
        "source": str(path),
        "cells": sum(usage["count"].values()),
        "area": sum(usage["area"].values()),
        "slvt_cells": usage["count"]["SLVT"],
        "slvt_area": usage["area"]["SLVT"],
        "hold": len(hold),
        "hold_area": sum(masters[master]["size"][0] * masters[master]["size"][1] for master in hold),
        "lanes": usage["macros"][LANE],
    }


# SESSIONS
def start(command, settings, log):
    environment = dict(os.environ, THREADS="1", **settings)
    handle = open(log, "w")
    process = subprocess.Popen(command + ["scripts/power_figures.tcl"], env=environment,
                               stdout=handle, stderr=subprocess.STDOUT)
    return process, handle, time.monotonic()


def run_sessions(command, settings, sessions, out, jobs):
    for level, corner in sessions:
        for suffix in ("txt", "log"):
            (out / f"{level}_{corner}.{suffix}").unlink(missing_ok=True)
    waiting = list(sessions)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < max(1, jobs):
            level, corner = waiting.pop(0)
            process, handle, began = start(command, dict(settings, POWER_LEVEL=level, POWER_CORNER=corner),
                                           out / f"{level}_{corner}.log")
            running[process.pid] = (level, corner, handle, began)
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        level, corner, handle, began = running.pop(pid)
        handle.close()
        figures = read_figures(out / f"{level}_{corner}.txt")
        results[(level, corner)] = dict(figures, code=os.waitstatus_to_exitcode(status),
                                        wall=time.monotonic() - began, peak_mb=usage.ru_maxrss / 1024)
    return results


def microwatts(figures, key):
    return float(figures[key]) * 1e6


def main():
    parser = argparse.ArgumentParser(description="Leakage and cell figures of the lane, the top's own cells and the chip.")
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script and exits")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", help="default BUILD/power_figures")
    parser.add_argument("--corners", nargs="+", default=["TT", "SS"], choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=6, help="sessions side by side, one thread each")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-def", help="count the top's cells here rather than in its netlist")
    parser.add_argument("--lane-def", help="count the lane's cells here rather than in its netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-spef")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    out = Path(arguments.out or build / "power_figures")
    out.mkdir(parents=True, exist_ok=True)
    top_netlist = arguments.top_netlist or str(build / "carlow_fri" / "route.v")
    lane_netlist = arguments.lane_netlist or str(build / LANE / "route.v")

    # CELL COUNTS
    try:
        masters, sites = {}, {}
        lef_dir = Path(kit("lef_dir")[0])
        for lef in kit("tech_lef") + kit("cell_lefs"):
            read_lef(Path(lef), masters, sites)
        cells = {
            "lane": cell_figures(Path(arguments.lane_def or lane_netlist), masters, sites, build, lef_dir),
            "top": cell_figures(Path(arguments.top_def or top_netlist), masters, sites, build, lef_dir),
        }
    except (InputError, OSError, ValueError) as error:
        print(f"power figures: FAIL {error}")
        return 1
    copies = cells["top"]["lanes"]
    if copies != 2:
        print(f"power figures: FAIL {cells['top']['source']} places {copies} lanes, 2 expected")
        return 1
    cells["chip"] = {key: cells["top"][key] + copies * cells["lane"][key]
                     for key in ("cells", "area", "slvt_cells", "slvt_area", "hold", "hold_area")}

    # LEAKAGE
    settings = {"POWER_BUILD": arguments.build, "POWER_DIR": str(out),
                "TOP_NETLIST": top_netlist, "LANE_NETLIST": lane_netlist}
    if arguments.top_spef:
        settings["TOP_SPEF"] = arguments.top_spef
    if arguments.lane_spef:
        settings["LANE_SPEF"] = arguments.lane_spef
    sessions = [(level, corner) for corner in arguments.corners for level in LEVELS]
    results = run_sessions(shlex.split(arguments.timer), settings, sessions, out, arguments.jobs)

    failed = [session for session in sessions
              if results[session]["code"] != 0 or results[session].get("complete") != "1"]
    for level, corner in sessions:
        result = results[(level, corner)]
        verdict = "FAIL" if (level, corner) in failed else "done"
        print(f"session {level:4} {corner}: {verdict}, {result['wall']:.0f} s, {result['peak_mb']:.0f} MB,"
              f" log {out / f'{level}_{corner}.log'}")
    for level, corner in failed:
        log = (out / f"{level}_{corner}.log").read_text(errors="replace").splitlines()
        for line in [line for line in log if line.startswith("Error")][-3:] or log[-3:]:
            print(f"  {level} {corner}: {line}")
    if failed:
        print(f"power figures: FAIL, {len(failed)} of {len(sessions)} sessions")
        return 1

    # FIGURES
    values = {}
    for key in ("lane", "top", "chip"):
        figures = cells[key]
        values[f"{key}.cells"] = str(figures["cells"])
        values[f"{key}.area_um2"] = f"{figures['area']:.1f}"
        values[f"{key}.slvt_cells_pct"] = f"{100 * share(figures['slvt_cells'], figures['cells']):.1f}"
        values[f"{key}.slvt_area_pct"] = f"{100 * share(figures['slvt_area'], figures['area']):.1f}"
        values[f"{key}.hold_cells"] = str(figures["hold"])
        values[f"{key}.hold_area_um2"] = f"{figures['hold_area']:.1f}"
    rows = [["figure", "lane", "top own", "chip total"],
            ["standard cells", values["lane.cells"], values["top.cells"], values["chip.cells"]],
            ["standard-cell area, um2", values["lane.area_um2"], values["top.area_um2"], values["chip.area_um2"]],
            ["SLVT share of cells, %", values["lane.slvt_cells_pct"], values["top.slvt_cells_pct"], values["chip.slvt_cells_pct"]],
            ["SLVT share of area, %", values["lane.slvt_area_pct"], values["top.slvt_area_pct"], values["chip.slvt_area_pct"]],
            ["hold cells", values["lane.hold_cells"], values["top.hold_cells"], values["chip.hold_cells"]],
            ["hold cell area, um2", values["lane.hold_area_um2"], values["top.hold_area_um2"], values["chip.hold_area_um2"]]]

    for corner in arguments.corners:
        chip = results[("chip", corner)]
        lane = results[("lane", corner)]
        lanes = [microwatts(chip, "lane0_leakage_w"), microwatts(chip, "lane1_leakage_w")]
        top_cells = microwatts(chip, "top_leakage_w")
        sram = microwatts(chip, "sram_leakage_w")
        figures = {
            "lane.leakage_uw": microwatts(lane, "leakage_total_w"),
            "lane.hold_leakage_uw": microwatts(lane, "hold_leakage_w"),
            "lane.slvt_leakage_uw": microwatts(lane, "slvt_leakage_w"),
            "lane0.leakage_uw": lanes[0],
            "lane1.leakage_uw": lanes[1],
            "top.cells_leakage_uw": top_cells,
            "top.sram_leakage_uw": sram,
            "top.leakage_uw": top_cells + sram,
            "top.hold_leakage_uw": microwatts(chip, "hold_leakage_w"),
            "top.slvt_leakage_uw": microwatts(chip, "slvt_leakage_w"),
            "chip.cells_leakage_uw": top_cells + sum(lanes),
            "chip.leakage_uw": microwatts(chip, "leakage_total_w"),
            "chip.hold_leakage_uw": microwatts(chip, "chip_hold_leakage_w"),
            "chip.slvt_leakage_uw": microwatts(chip, "chip_slvt_leakage_w"),
        }
        for key, value in figures.items():
            values[f"{corner}.{key}"] = f"{value:.2f}"

        def row(label, key, lane_key=None):
            return [f"leakage {corner}, {label}, uW", f"{figures[lane_key or f'lane.{key}']:.1f}",
                    f"{figures[f'top.{key}']:.1f}", f"{figures[f'chip.{key}']:.1f}"]
        rows += [[f"leakage {corner}, standard cells, uW", f"{figures['lane.leakage_uw']:.1f}",
                  f"{top_cells:.1f}", f"{figures['chip.cells_leakage_uw']:.1f}"],
                 [f"leakage {corner}, SRAMs, uW", "-", f"{sram:.1f}", f"{sram:.1f}"],
                 row("all", "leakage_uw"),
                 row("hold cells", "hold_leakage_uw"),
                 row("SLVT cells", "slvt_leakage_uw"),
                 [f"leakage {corner}, each lane in the chip, uW", f"{lanes[0]:.1f}, {lanes[1]:.1f}", "", ""]]

    for key in ("top_netlist", "top_spef", "lane_netlist", "lane_spef"):
        values[f"source.{key}"] = results[sessions[0]].get(key, "?")
    values["source.top_cells"] = cells["top"]["source"]
    values["source.lane_cells"] = cells["lane"]["source"]

    widths = [max(len(row[index]) for row in rows) for index in range(4)]
    table = "\n".join("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                                for index, cell in enumerate(row)) for row in rows)
    print()
    print(table)
    print()
    print("The lane column is one lane, its leakage from a session of the lane alone. The chip total holds")
    print("the top's own cells and both lanes, its leakage from one flat session. No activity is set, so")
    print("state-dependent leakage is weighted at the timer's default duty, not by a workload.")
    (out / "summary.txt").write_text(table + "\n")
    (out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in values.items()))
    print(f"figures: {out / 'figures.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
