#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import subprocess
import sys
from pathlib import Path

from check_usage import PLATFORM, SLVT_LIMIT, InputError, kit, read_lef, tally
from hold_cells import HOLD, read_netlist

SLVT = re.compile(r"_ASAP7_75t_SL$")

# EXPECTED FALLS
# From release 1.1 to 1.2, as `estimate` gave them on the stage's lists,
# each with its tolerance as a share of the fall. The top's leakage in its
# sign-off report holds the top's own cells and the SRAMs but no lane, so
# ECO 2 leaves it as it is.
EXPECTED = {
    "lane.placed_cells": (1922, 0.02),
    "lane.cell_area_um2": (145.8, 0.02),
    "lane.power_mw": (0.027, 0.30),
    "lane.leakage_power_mw": (0.0146, 0.20),
    "top.power_mw": (0.055, 0.30),
    "top.leakage_power_mw": (0.0, 0.20),
    "TT.lane.leakage_uw": (14.1, 0.20),
    "TT.chip.leakage_uw": (28.3, 0.20),
    "SS.lane.leakage_uw": (81.5, 0.20),
    "SS.chip.leakage_uw": (163.1, 0.20),
    "chip.cells": (3844, 0.02),
    "chip.area_um2": (291.6, 0.02),
}


# INPUTS
def read_report(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: figures is not a table")
    return figures


def read_figures(path):
    path = path / "figures.txt" if path.is_dir() else path
    if not path.is_file():
        raise InputError(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.strip().partition(" ")
        if not key or not value.strip():
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        figures[key] = value.strip()
    return figures


def figure(figures, key, source):
    if key not in figures:
        raise InputError(f"{source} has no {key}")
    try:
        value = float(figures[key])
    except (TypeError, ValueError):
        raise InputError(f"{source}: {key} is '{figures[key]}', not a number")
    if not math.isfinite(value):
        raise InputError(f"{source}: {key} is {value}")
    return value


def read_removed(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(set(names)) != len(names):
        raise InputError(f"{path} names a cell twice")
    return names


def read_instance_power(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    power = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = ["instance", "cell", "internal_w", "leakage_w"]
        if any(column not in header for column in columns):
            raise InputError(f"{path}: header lacks one of {', '.join(columns)}")
        index = [header.index(column) for column in columns]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, internal, leakage = (fields[position] for position in index)
                power[name] = (cell, float(internal), float(leakage))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    return power


# LIBERTY
# The kit's cells carry no cell_leakage_power. Each has state leakage
# groups and one group without a condition that holds their mean, and that
# group is taken as the cell's leakage.
GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
UNITS = {"1pW": 1e-12, "10pW": 1e-11, "100pW": 1e-10, "1nW": 1e-9, "10nW": 1e-8, "100nW": 1e-7, "1uW": 1e-6, "1mW": 1e-3}


def kit_libs(corner):
    script = f"source {PLATFORM}; puts [kit_libs {corner}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        raise InputError(f"cannot read kit_libs {corner} from {PLATFORM}: {result.stderr.strip()}")
    return [Path(name) for name in result.stdout.split()]


def read_liberty(path, leakage):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    scale = None
    stack = []
    cell = group = None
    declared = {}
    with (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()) as handle:
        for line in handle:
            text = line.strip()
            match = GROUP.match(text)
            if match and "}" in text:
                raise InputError(f"{path}: group '{text}' opens and closes on one line, which is not read")
            if match:
                stack.append(match.group(1))
                if stack == ["library", "cell"]:
                    cell = match.group(2)
                    declared[cell] = None
                    group = []
                elif stack == ["library", "cell", "leakage_power"]:
                    group.append({})
                continue
            if text.startswith("}"):
                if stack == ["library", "cell"]:
                    unconditional = [float(entry["value"]) for entry in group if "when" not in entry]
                    if declared[cell] is None and unconditional:
                        declared[cell] = sum(unconditional)
                    if scale is None:
                        raise InputError(f"{path}: no leakage_power_unit before cell {cell}")
                    if declared[cell] is not None:
                        leakage[cell] = declared[cell] * scale
                for _ in range(text.count("}")):
                    if not stack:
                        raise InputError(f"{path}: unbalanced braces")
                    stack.pop()
                continue
            match = ATTRIBUTE.match(text)
            if not match:
                continue
            key, value = match.groups()
            if stack == ["library"] and key == "leakage_power_unit":
                if value.strip() not in UNITS:
                    raise InputError(f"{path}: leakage_power_unit {value} is not read")
                scale = UNITS[value.strip()]
            elif stack == ["library", "cell"] and key == "cell_leakage_power":
                declared[cell] = float(value)
            elif stack == ["library", "cell", "leakage_power"]:
                group[-1][key] = value
    if scale is None or not declared or stack:
        raise InputError(f"{path}: no leakage_power_unit, no cells or unbalanced braces")


def corner_leakage(corner, needed):
    leakage = {}
    for path in kit_libs(corner):
        read_liberty(path, leakage)
    missing = sorted(needed - leakage.keys())
    if missing:
        raise InputError(f"no {corner} leakage for {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
    return leakage


# NETLIST CHANGES
def changes(released_path, eco_path, removed):
    _, released = read_netlist(released_path)
    _, eco = read_netlist(eco_path)
    before = {name: master for name, master, _ in released}
    after = {name: master for name, master, _ in eco}
    stale = [name for name in removed if name not in before or name in after]
    if stale:
        raise InputError(f"{stale[0]} and {len(stale) - 1} more listed cells are not in {released_path} or still in {eco_path}")
    listed = set(removed)
    gone = [name for name in before if name not in after and name not in listed]
    added = [(name, master) for name, master in after.items() if name not in before]
    swapped, resized = [], []
    for name, master in after.items():
        old = before.get(name)
        if old is None or old == master:
            continue
        if SLVT.search(old) and master == SLVT.sub("_ASAP7_75t_L", old):
            swapped.append((name, old, master))
        else:
            resized.append((name, old, master))
    return before, after, gone, added, swapped, resized


def standard_cells(components, masters, source):
    usage = tally({"components": components}, masters, source)
    return sum(usage["count"].values()), sum(usage["area"].values())


def is_standard(name, master, masters, source):
    return standard_cells([(name, master)], masters, source)[0] == 1


# ESTIMATE
def read_instance_leakage(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        words = line.split("\t")
        try:
            rows[words[0]] = float(words[1])
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        raise InputError(f"{path} lists no cell")
    return rows


def estimate(arguments):
    removed = read_removed(arguments.removed)
    before, _, gone, added, swapped, resized = changes(arguments.released_netlist, arguments.eco_netlist, removed)

    masters, sites = {}, {}
    for lef in kit("tech_lef") + kit("cell_lefs"):
        read_lef(Path(lef), masters, sites)
    removed_count, removed_area = standard_cells([(name, before[name]) for name in removed], masters, arguments.removed)
    added_count, added_area = standard_cells(added, masters, arguments.eco_netlist)
    resized = [cell for cell in resized if is_standard(cell[0], cell[2], masters, arguments.eco_netlist)]

    # Fill is placed again under new names, but no standard cell may leave
    # the netlist unlisted.
    unlisted = [name for name in gone if is_standard(name, before[name], masters, arguments.released_netlist)]
    if unlisted:
        raise InputError(f"{unlisted[0]} and {len(unlisted) - 1} more standard cells are gone from"
                         f" {arguments.eco_netlist} but not listed in {arguments.removed}")

    power = read_instance_power(arguments.instances)
    missing = [name for name in removed + [name for name, _, _ in swapped] if name not in power]
    if missing:
        raise InputError(f"{arguments.instances} has no row for {len(missing)} cells, {missing[0]} first")
    needed = {before[name] for name in removed} | {master for _, old, new in swapped for master in (old, new)}
    leakage = {corner: corner_leakage(corner, needed) for corner in ("TT", "SS")}

    # Cells and area: the removed cells less the added ones. A swap keeps
    # the footprint, so it changes no area.
    cells_change = added_count - removed_count
    area_change = added_area - removed_area

    # Power at TT on the workload, from sign-off's own figure of each cell:
    # a removed cell saves its internal and leakage power. Its switching
    # power is that of its output net, which joins its input net and is
    # still driven, so it is not counted as saved. A swapped cell is taken
    # to keep its internal power and to lose leakage in the ratio of the
    # two masters' leakage at TT.
    removed_internal = sum(power[name][1] for name in removed)
    removed_leakage = sum(power[name][2] for name in removed)
    swap_leakage = sum(power[name][2] * (1 - leakage["TT"][new] / leakage["TT"][old]) for name, old, new in swapped)
    power_change = -(removed_internal + removed_leakage + swap_leakage)

    # Leakage at TT and SS without activity, from each cell's own leakage
    # in release 1.1's power figures (the timer's default duty on its
    # inputs): a removed cell saves all of it, a swapped cell the share that
    # the two masters' Liberty leakage gives. Sign-off weighs each state by
    # the workload instead, so its leakage figure is estimated from the
    # power terms above.
    leakage_change = {}
    for corner, table in leakage.items():
        own = read_instance_leakage(Path(arguments.figures_before) / f"lane_{corner}_instances.tsv")
        unknown = [name for name in removed + [name for name, _, _ in swapped] if name not in own]
        if unknown:
            raise InputError(f"lane_{corner}_instances.tsv has no row for {len(unknown)} cells, {unknown[0]} first")
        leakage_change[corner] = -(sum(own[name] for name in removed)
                                   + sum(own[name] * (1 - table[new] / table[old]) for name, old, new in swapped))

    # 1.1 VALUES
    known = {}
    sources = [(arguments.lane_before, "lane", ("placed_cells", "cell_area_um2", "power_mw", "leakage_power_mw"), read_report),
               (arguments.top_before, "top", ("power_mw", "leakage_power_mw"), read_report),
               (arguments.figures_before, None, ("chip.cells", "chip.area_um2",
                                                 "TT.lane.leakage_uw", "TT.chip.leakage_uw",
                                                 "SS.lane.leakage_uw", "SS.chip.leakage_uw",
                                                 "lane.hold_cells", "chip.hold_cells"), read_figures)]
    notes = []
    for path, prefix, keys, reader in sources:
        try:
            figures = reader(path)
            for key in keys:
                known[f"{prefix}.{key}" if prefix else key] = figure(figures, key, path)
        except InputError as error:
            notes.append(f"no 1.1 values from {path}: {error}")

    # The top's own cells do not change, so the top and the chip change by
    # twice the lane.
    hold_change = sum(1 for name, _ in added if HOLD.match(name)) - sum(1 for name in removed if HOLD.match(name))
    rows = [
        ("lane.placed_cells", "lane standard cells", cells_change, 0),
        ("lane.cell_area_um2", "lane standard-cell area, um2", area_change, 1),
        ("lane.power_mw", "lane power TT workload, mW", power_change * 1e3, 3),
        ("lane.leakage_power_mw", "lane leakage TT workload, mW", -(removed_leakage + swap_leakage) * 1e3, 4),
        ("top.power_mw", "top power TT workload, mW", 2 * power_change * 1e3, 3),
        ("top.leakage_power_mw", "top leakage TT workload, no lanes, mW", 0.0, 4),
        ("TT.lane.leakage_uw", "lane leakage TT, uW", leakage_change["TT"] * 1e6, 1),
        ("TT.chip.leakage_uw", "chip leakage TT, uW", 2 * leakage_change["TT"] * 1e6, 1),
        ("SS.lane.leakage_uw", "lane leakage SS, uW", leakage_change["SS"] * 1e6, 1),
        ("SS.chip.leakage_uw", "chip leakage SS, uW", 2 * leakage_change["SS"] * 1e6, 1),
        ("chip.cells", "chip standard cells", 2 * cells_change, 0),
        ("chip.area_um2", "chip standard-cell area, um2", 2 * area_change, 1),
        ("lane.hold_cells", "lane hold cells", hold_change, 0),
        ("chip.hold_cells", "chip hold cells", 2 * hold_change, 0),
    ]

    table = [["figure", "1.1", "change", "1.2 estimate"]]
    values = {"cells.removed": str(removed_count), "cells.added": str(added_count),
              "cells.swapped": str(len(swapped)), "cells.resized": str(len(resized)),
              "lane.power_removed_internal_mw": f"{removed_internal * 1e3:.4f}",
              "lane.power_removed_leakage_mw": f"{removed_leakage * 1e3:.4f}",
              "lane.power_swapped_leakage_mw": f"{swap_leakage * 1e3:.4f}"}
    for key, label, change, digits in rows:
        old = known.get(key)
        text = [f"{old:,.{digits}f}" if old is not None else "", f"{change:+,.{digits}f}",
                f"{old + change:,.{digits}f}" if old is not None else ""]
        table.append([label] + text)
        places = digits + 1 if digits else 0
        values[f"{key}.change"] = f"{change:.{places}f}"
        if old is not None:
            values[f"{key}.before"] = f"{old:.{places}f}"
            values[f"{key}.after"] = f"{old + change:.{places}f}"

    widths = [max(len(row[index]) for row in table) for index in range(4)]
    print(f"removed {removed_count} cells ({removed_area:.1f} um2), added {added_count} ({added_area:.1f} um2),"
          f" swapped SLVT to LVT {len(swapped)}, other master changes {len(resized)}")
    print(f"lane power saved at TT: internal {removed_internal * 1e3:.4f} mW and leakage {removed_leakage * 1e3:.4f} mW"
          f" of removed cells, leakage {swap_leakage * 1e3:.4f} mW of swapped cells")
    print()
    for row in table:
        print("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index]) for index, cell in enumerate(row)))
    print()
    for note in notes:
        print(f"note: {note}")
    if resized:
        print(f"note: {len(resized)} cells changed master otherwise ({resized[0][0]}: {resized[0][1]} to {resized[0][2]}),"
              " not in the estimate")
    if added_count:
        print(f"note: power of the added cells ({added_count}) is not in the estimate")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(f"{key} {value}\n" for key, value in values.items()))
    print(f"estimate: {arguments.out}")
    return 0


# CHECK
def fall_check(name, before, after, unit, digits):
    expected, tolerance = EXPECTED[name]
    least = expected * (1 - tolerance)
    fall = before - after
    text = (f"{before:,.{digits}f} to {after:,.{digits}f} {unit}, fell {fall:,.{digits}f},"
            f" at least {least:,.{digits}f} needed (estimate {expected:,.{digits}f} less {100 * tolerance:.0f}%)")
    return fall >= least, text


def check(arguments):
    results = []
    inputs = {}
    for key, reader in (("lane_before", read_report), ("lane_after", read_report), ("top_before", read_report),
                        ("top_after", read_report), ("figures_before", read_figures), ("figures_after", read_figures)):
        path = getattr(arguments, key)
        try:
            inputs[key] = (reader(path), path)
        except (InputError, OSError, UnicodeDecodeError) as error:
            results.append(("input", False, str(error)))
            inputs[key] = None

    lane = ("lane_before", "lane_after")
    top = ("top_before", "top_after")
    listed = ("figures_before", "figures_after")
    checks = [
        ("lane.placed_cells", lane, "placed_cells", "cells", 0),
        ("lane.cell_area_um2", lane, "cell_area_um2", "um2", 1),
        ("lane.power_mw", lane, "power_mw", "mW", 3),
        ("lane.leakage_power_mw", lane, "leakage_power_mw", "mW", 4),
        ("top.power_mw", top, "power_mw", "mW", 3),
        ("top.leakage_power_mw", top, "leakage_power_mw", "mW", 4),
        ("TT.lane.leakage_uw", listed, "TT.lane.leakage_uw", "uW", 1),
        ("TT.chip.leakage_uw", listed, "TT.chip.leakage_uw", "uW", 1),
        ("SS.lane.leakage_uw", listed, "SS.lane.leakage_uw", "uW", 1),
        ("SS.chip.leakage_uw", listed, "SS.chip.leakage_uw", "uW", 1),
        ("chip.cells", listed, "chip.cells", "cells", 0),
        ("chip.area_um2", listed, "chip.area_um2", "um2", 1),
    ]

    def pair_of(sources, key):
        missing = [str(getattr(arguments, source)) for source in sources if inputs[source] is None]
        if missing:
            raise InputError(f"no figure, {' and '.join(missing)} not read")
        return tuple(figure(inputs[source][0], key, inputs[source][1]) for source in sources)

    for name, sources, key, unit, digits in checks:
        try:
            before, after = pair_of(sources, key)
        except InputError as error:
            results.append((name, False, str(error)))
            continue
        results.append((name,) + fall_check(name, before, after, unit, digits))

    # SLVT share at every level, falling in the lane
    for level in ("lane", "top", "chip"):
        for kind in ("cells", "area"):
            key = f"{level}.slvt_{kind}_pct"
            try:
                before, after = pair_of(listed, key)
            except InputError as error:
                results.append((key, False, str(error)))
                continue
            passed = after <= 100 * SLVT_LIMIT and (level != "lane" or after < before)
            rule = f"at most {100 * SLVT_LIMIT:.0f}%" + (" and falling" if level == "lane" else "")
            whole = "standard cells" if kind == "cells" else "standard-cell area"
            results.append((key, passed, f"{before:.1f}% to {after:.1f}% of {whole}, {rule}"))

    for level in ("lane", "chip"):
        key = f"{level}.hold_cells"
        try:
            before, after = pair_of(listed, key)
        except InputError as error:
            results.append((key, False, str(error)))
            continue
        results.append((key, after < before, f"{before:.0f} to {after:.0f}, fewer needed"))

    failed = 0
    for name, passed, text in results:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    print(f"check_recovery: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Estimated and measured recovery of ECO 2, release 1.1 against 1.2.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    commands = parser.add_subparsers(dest="command", required=True)
    estimate_parser = commands.add_parser("estimate", help="estimate the falls from 1.1's figures and the stage's lists")
    check_parser = commands.add_parser("check", help="check the measured falls against the expected ones")
    for command in (estimate_parser, check_parser):
        command.add_argument("--lane-before", type=Path, help="default BUILD/signoff/fold_lane/report.json")
        command.add_argument("--top-before", type=Path, help="default BUILD/signoff/carlow_fri_eco1/report.json")
        command.add_argument("--figures-before", type=Path, help="power figures of 1.1, default BUILD/eco2/figures/1.1")
    estimate_parser.add_argument("--released-netlist", type=Path, help="default BUILD/fold_lane/route.v")
    estimate_parser.add_argument("--eco-netlist", type=Path, help="default BUILD/eco2/fold_lane/eco2.v")
    estimate_parser.add_argument("--removed", type=Path, help="default BUILD/eco2/fold_lane/reports/eco2_removed.txt")
    estimate_parser.add_argument("--instances", type=Path, help="default BUILD/signoff/fold_lane/power/instances.tsv")
    estimate_parser.add_argument("--out", type=Path, help="default BUILD/eco2/recovery/estimate.txt")
    check_parser.add_argument("--lane-after", type=Path, help="default BUILD/signoff/fold_lane_eco2/report.json")
    check_parser.add_argument("--top-after", type=Path, help="default BUILD/signoff/carlow_fri_eco2/report.json")
    check_parser.add_argument("--figures-after", type=Path, help="power figures of 1.2, default BUILD/eco2/figures/1.2")
    arguments = parser.parse_args()

    build = arguments.build
    defaults = {
        "lane_before": build / "signoff" / "fold_lane" / "report.json",
        "top_before": build / "signoff" / "carlow_fri_eco1" / "report.json",
        "figures_before": build / "eco2" / "figures" / "1.1",
        "lane_after": build / "signoff" / "fold_lane_eco2" / "report.json",
        "top_after": build / "signoff" / "carlow_fri_eco2" / "report.json",
        "figures_after": build / "eco2" / "figures" / "1.2",
        "released_netlist": build / "fold_lane" / "route.v",
        "eco_netlist": build / "eco2" / "fold_lane" / "eco2.v",
        "removed": build / "eco2" / "fold_lane" / "reports" / "eco2_removed.txt",
        "instances": build / "signoff" / "fold_lane" / "power" / "instances.tsv",
        "out": build / "eco2" / "recovery" / "estimate.txt",
    }
    for key, path in defaults.items():
        if hasattr(arguments, key) and getattr(arguments, key) is None:
            setattr(arguments, key, path)

    if arguments.command == "check":
        return check(arguments)
    try:
        return estimate(arguments)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  estimate: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
