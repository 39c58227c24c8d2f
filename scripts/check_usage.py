#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

LANE = "fold_lane"
TOP = "carlow_fri"
LEVELS = (LANE, TOP)
SLVT_LIMIT = 0.32
UTILIZATION_BAND = (0.555, 0.565)
UTILIZATION_KEY = f"floorplan.{TOP}.utilization"
PLATFORM = Path(__file__).resolve().parent.parent / "flow" / "lib" / "platform.tcl"

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = {"CORE SPACER": "filler", "CORE WELLTAP": "tap"}


class InputError(Exception):
    pass


# KIT
def kit(variable):
    script = f"source {PLATFORM}; puts [set {variable}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        raise InputError(f"cannot read {variable} from {PLATFORM}: {result.stderr.strip()}")
    return result.stdout.split()


# LEF
def read_lef(path, masters, sites):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    name = None
    kind = None
    in_properties = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if in_properties:
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if name is None:
            if words == ["PROPERTYDEFINITIONS"]:
                in_properties = True
            elif words[0] in ("MACRO", "SITE") and len(words) == 2:
                name, kind = words[1], words[0]
                entry = {"class": None, "size": None, "file": path}
                (masters if kind == "MACRO" else sites)[name] = entry
            continue
        if words == ["END", name]:
            if entry["size"] is None or (kind == "MACRO" and entry["class"] is None):
                raise InputError(f"{path}:{number}: {kind} {name} has no SIZE or CLASS")
            name = None
            continue

        # The first CLASS and SIZE belong to the macro, later ones to its pins.
        if words[0] == "CLASS" and entry["class"] is None:
            entry["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and entry["size"] is None:
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            entry["size"] = (float(words[1]), float(words[3]))
    if name is not None:
        raise InputError(f"{path}: {kind} {name} has no END")


# DEF
def points_of(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    design = {"units": None, "die": None, "rows": [], "components": [], "declared": None}
    statement = None
    section = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement is not None:
                        raise InputError(f"{path}:{number}: component {statement[1]} has no ';'")
                    section = None
                    continue
                if not words:
                    continue
                if statement is None:
                    if words[0] != "-" or len(words) < 3:
                        raise InputError(f"{path}:{number}: cannot read '{line.strip()}' in COMPONENTS")
                    statement = words
                else:
                    statement += words
                if statement[-1] == ";":
                    design["components"].append((statement[1], statement[2]))
                    statement = None
                continue

            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = points_of(line)
            elif words[0] == "ROW":
                design["rows"].append((number, words))
            elif words[0] == "COMPONENTS":
                design["declared"] = int(words[1])
                section = "COMPONENTS"
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                break

    if design["units"] is None or not design["die"] or design["declared"] is None:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if section is not None:
        raise InputError(f"{path}: COMPONENTS has no END")
    if len(design["components"]) != design["declared"]:
        raise InputError(f"{path}: COMPONENTS declares {design['declared']}, {len(design['components'])} read")
    return design


# CORE AREA
# Rows give the core's bounding box. An L-shaped die loses the rectangle
# between its inner corner and its north-east corner, and the core loses the
# same rectangle grown by the core's own east and north margins.
def row_box(row, sites, units, path):
    number, words = row
    try:
        site = sites[words[2]]["size"]
        x, y = int(words[3]), int(words[4])
        across, up, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            index = words.index("DO")
            across, up = int(words[index + 1]), int(words[index + 3])
        if "STEP" in words:
            index = words.index("STEP")
            step_x, step_y = int(words[index + 1]), int(words[index + 2])
    except (KeyError, ValueError, IndexError):
        raise InputError(f"{path}:{number}: cannot read ROW '{' '.join(words)}'")
    width, height = site[0] * units, site[1] * units
    return (x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height)


def core_area(design, sites, path):
    units = design["units"]
    if not design["rows"]:
        raise InputError(f"{path}: no ROW lines")
    boxes = [row_box(row, sites, units, path) for row in design["rows"]]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    area = (right - left) * (top - bottom) / units**2
    shape = f"rows' bounding box {(right - left) / units:.2f} x {(top - bottom) / units:.2f} um"

    corners = design["die"]
    if len(corners) > 2 and corners[0] == corners[-1]:
        corners = corners[:-1]
    if len(corners) == 2 or (len(corners) == 4 and len({x for x, _ in corners}) == 2):
        return area, shape
    die_right = max(x for x, _ in corners)
    die_top = max(y for _, y in corners)
    inner = [(x, y) for x, y in corners
             if min(x for x, _ in corners) < x < die_right and min(y for _, y in corners) < y < die_top]
    if len(corners) != 6 or len(inner) != 1 or (die_right, die_top) in corners:
        raise InputError(f"{path}: DIEAREA {corners} is neither a rectangle nor an L notched at the north-east")

    notch_x = inner[0][0] - (die_right - right)
    notch_y = inner[0][1] - (die_top - top)
    for box in boxes:
        if box[2] > notch_x and box[3] > notch_y:
            raise InputError(f"{path}: a row at ({box[0]}, {box[1]}) reaches into the notch")
    notch_area = (right - notch_x) * (top - notch_y) / units**2
    shape += (f" less the notch {(right - notch_x) / units:.2f} x {(top - notch_y) / units:.2f} um"
              f" east of x {notch_x / units:.2f} and north of y {notch_y / units:.2f}")
    return area - notch_area, shape


# CELL USE
# Taps, fillers and decaps (spacer and well tap classes in the LEF) are left
# out of both the threshold voltage mix and utilization. They carry no logic
# and fill whatever the rows leave, and a gap next to an SLVT cell takes an
# SLVT filler, which would count as SLVT area.
def tally(design, masters, path):
    usage = {
        "area": Counter(), "count": Counter(), "physical": Counter(), "physical_area": Counter(),
        "macros": Counter(), "macro_area": Counter(),
    }
    for instance, master in design["components"]:
        if master not in masters:
            raise InputError(f"{path}: no LEF for master {master} of {instance}")
        entry = masters[master]
        width, height = entry["size"]
        area = width * height
        kind = entry["class"]
        if kind.startswith("BLOCK"):
            usage["macros"][master] += 1
            usage["macro_area"][master] += area
        elif kind in PHYSICAL or kind.startswith("ENDCAP"):
            group = "decap" if master.startswith("DECAP") else PHYSICAL.get(kind, "endcap")
            usage["physical"][group] += 1
            usage["physical_area"][group] += area
        elif kind.split()[0] == "CORE":
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if not match:
                raise InputError(f"{path}: standard cell {master} of {instance} has no threshold voltage suffix")
            usage["count"][FLAVORS[match.group(1)]] += 1
            usage["area"][FLAVORS[match.group(1)]] += area
        else:
            raise InputError(f"{path}: master {master} of {instance} has class {kind}")
    return usage


def level_usage(level, stage, build, masters, sites, lef_dir, path=None):
    path = Path(path) if path else build / level / f"{stage}.def"
    design = read_def(path)

    # Hardened lanes and SRAMs read their own LEFs.
    for master in sorted({master for _, master in design["components"]} - masters.keys()):
        lef = build / LANE / "views" / f"{LANE}.lef" if master == LANE else lef_dir / f"{master}.lef"
        if lef.is_file():
            read_lef(lef, masters, sites)

    usage = tally(design, masters, path)
    usage["core"], usage["shape"] = core_area(design, sites, path)
    usage["path"] = path
    return usage


# VERDICTS
def listed_items(pending):
    if not pending.exists():
        return set()
    return {line.split()[0] for line in pending.read_text().splitlines() if line.strip()}


def share(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Threshold voltage mix and utilization of both levels from their layout DEFs.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="stage whose DEF is read at a level (route at both unless given)")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF read at a level in place of its stage's, such as a functional ECO's")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    stages = dict.fromkeys(LEVELS, "route")
    for item in arguments.stage:
        level, _, stage = item.partition("=")
        if level not in stages or not stage:
            parser.error(f"--stage takes LEVEL=STAGE with LEVEL one of {', '.join(LEVELS)}")
        stages[level] = stage
    paths = dict.fromkeys(LEVELS)
    for item in arguments.defs:
        level, _, path = item.partition("=")
        if level not in paths or not path:
            parser.error(f"--def takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        paths[level] = path
        stages[level] = Path(path).stem

    build = Path(arguments.build)
    listed = listed_items(Path(arguments.pending))
    masters, sites = {}, {}
    results = []
    try:
        lef_dir = Path(kit("lef_dir")[0])
        for lef in kit("tech_lef") + kit("cell_lefs"):
            read_lef(Path(lef), masters, sites)
        usage = {level: level_usage(level, stages[level], build, masters, sites, lef_dir, paths[level]) for level in LEVELS}
        start_usage = {level: level_usage(level, "floorplan", build, masters, sites, lef_dir) for level in LEVELS}
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  input                  {error}")
        print("check_usage: input failed")
        return 1

    # PER LEVEL
    for level in LEVELS:
        figures = usage[level]
        cells = sum(figures["area"].values())
        count = sum(figures["count"].values())
        print(f"{level} {stages[level]}: {figures['path']}")
        for flavor in FLAVORS.values():
            print(f"      {flavor:5} {figures['count'][flavor]:7d} cells {figures['area'][flavor]:10.1f} um2")
        for group in sorted(figures["physical"]):
            print(f"      {group:7} {figures['physical'][group]:5d} cells {figures['physical_area'][group]:10.1f} um2 (physical only, left out)")
        for master in sorted(figures["macros"]):
            print(f"      {master:18} {figures['macros'][master]:3d} x {figures['macro_area'][master] / figures['macros'][master]:8.1f} um2")
        macros = sum(figures["macro_area"].values())
        print(f"      core {figures['core']:.1f} um2 from the {figures['shape']}")
        print(f"      utilization {share(cells + macros, figures['core']):.3f}"
              f" (standard cells {cells:.1f} and macros {macros:.1f} um2 over the core)")
        slvt_area = share(figures["area"]["SLVT"], cells)
        slvt_count = share(figures["count"]["SLVT"], count)
        results.append((f"{level}.slvt_area", slvt_area <= SLVT_LIMIT, f"{100 * slvt_area:.1f}% of standard cell area"))
        results.append((f"{level}.slvt_cells", slvt_count <= SLVT_LIMIT, f"{100 * slvt_count:.1f}% of standard cells"))

    # BOTH LEVELS
    # The top holds each lane as a block, so the lane's own cells and macros
    # are counted once for every placed copy.
    def both_levels(usage):
        lane, top = usage[LANE], usage[TOP]
        copies = top["macros"][LANE]
        if not copies:
            raise InputError(f"no {LANE} instance in {top['path']}")
        area = {flavor: top["area"][flavor] + copies * lane["area"][flavor] for flavor in FLAVORS.values()}
        count = {flavor: top["count"][flavor] + copies * lane["count"][flavor] for flavor in FLAVORS.values()}
        macros = sum(area for master, area in top["macro_area"].items() if master != LANE) + copies * sum(lane["macro_area"].values())
        return copies, area, count, macros, top["core"]

    try:
        copies, area, count, macros, core = both_levels(usage)
        start = both_levels(start_usage)
    except InputError as error:
        print(f"FAIL  input                  {error}")
        return 1
    used = sum(area.values()) + macros
    print(f"both levels, {copies} lanes:")
    print(f"      standard cells {sum(area.values()):.1f} um2 ({sum(count.values())} cells), macros {macros:.1f} um2")
    print(f"      utilization of the L {share(used, core):.3f} at the stages above ({used:.1f} of {core:.1f} um2)")
    slvt_area = share(area["SLVT"], sum(area.values()))
    slvt_count = share(count["SLVT"], sum(count.values()))
    results.append(("overall.slvt_area", slvt_area <= SLVT_LIMIT, f"{100 * slvt_area:.1f}% of standard cell area"))
    results.append(("overall.slvt_cells", slvt_count <= SLVT_LIMIT, f"{100 * slvt_count:.1f}% of standard cells"))

    # Utilization starts at the floorplan, on the netlists after scan insertion.
    start_used = sum(start[1].values()) + start[3]
    utilization = share(start_used, start[4])
    low, high = UTILIZATION_BAND
    results.append((UTILIZATION_KEY, low <= utilization <= high,
                    f"{utilization:.3f} of the L at the floorplan, {utilization - sum(UTILIZATION_BAND) / 2:+.3f} from 0.56"
                    f" (band {low:.3f} to {high:.3f}, {start_used:.1f} of {start[4]:.1f} um2)"))

    # A miss listed in signoff/pending is OPEN; a listed item that passes fails.
    failures = 0
    for key, passed, text in results:
        if passed and key not in listed:
            verdict = "PASS"
        elif not passed and key in listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failures += 1
            if passed:
                text += " (listed in signoff/pending but passes)"
        print(f"{verdict:5} {key:32} {text}")
    print(f"check_usage: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
