#!/usr/bin/env python3
"""Hold-buffer share of the cell area of a placed level, and its starting utilization.

It runs itself again under OpenROAD's Python, which has the database reader.
"""

import argparse
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]
HOLD_LIMIT = 0.08

# The specification's starting utilization, measured on the floorplan stage's
# database. The tile's outline is rounded up to whole sites and rows, so the
# figure may sit up to a point off the specification's value.
START_UTILIZATION = {"tcd_tile": 0.54, "tcd_top": 0.52}
START_TOLERANCE = 0.01

# Filler, decap, tap and antenna cells hold no logic and count as neither
# cells nor hold buffers.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill|decap|antenna)")

# Hold repair names its buffers hold<N>, and the delay cells at the tile's
# inputs are dlygate cells whatever their name.
HOLD_NAMES = re.compile(r"^(.*/)?hold\d*")
HOLD_MASTERS = re.compile(r"sg13g2_dlygate")


def union_area(boxes):
    """Area covered by a set of rectangles (x1, y1, x2, y2)."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def measure(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = hold = 0
    cell_count = hold_count = 0
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            blocked.append((max(core.xMin(), box.xMin() - grow[0]), max(core.yMin(), box.yMin() - grow[1]),
                            min(core.xMax(), box.xMax() + grow[2]), min(core.yMax(), box.yMax() + grow[3])))
            continue
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        cells += area
        cell_count += 1
        if HOLD_NAMES.match(inst.getName()) or HOLD_MASTERS.match(master.getName()):
            hold += area
            hold_count += 1
    blocked = [box for box in blocked if box[0] < box[2] and box[1] < box[3]]
    free = core.dx() * core.dy() - union_area(blocked)
    square = units * units
    return {"cells": cell_count, "cell_area": cells / square, "hold": hold_count, "hold_area": hold / square,
            "free_area": free / square, "core_area": core.dx() * core.dy() / square, "macros": len(blocked)}


def read(odb, path, lefs, is_def):
    """Figures of a database, or of a DEF read with the kit's LEFs, and the reason when there are none."""
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    database = odb.dbDatabase.create()
    if is_def:
        for lef in KIT_LEFS + lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return None, f"{path} holds no design"
    figures = measure(chip.getBlock())
    if not figures["cells"] or figures["free_area"] <= 0:
        return None, f"{path} has {figures['cells']} cells and {figures['free_area']:.0f} um2 of free core"
    return figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(START_UTILIZATION))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database")
    source.add_argument("--def", dest="defn", help="DEF, read with the kit's LEFs and --lef")
    start = parser.add_mutually_exclusive_group(required=True)
    start.add_argument("--start-odb", help="the floorplan stage's database")
    start.add_argument("--start-def", help="the floorplan stage as DEF, read like --def")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEFs for a DEF, such as the tile's abstract")
    arguments = parser.parse_args()

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL|ERROR|note) ", line)]
        print("\n".join(lines))
        verdict = [line for line in lines if " check_hold_area:" in line]
        if result.returncode == 0 and verdict and verdict[-1].startswith("PASS"):
            return 0
        if not verdict:
            print(result.stdout[-2000:])
            print("ERROR check_hold_area: the check did not run")
        return 1

    source = arguments.odb or arguments.defn
    figures, reason = read(odb, source, arguments.lef, arguments.defn is not None)
    if figures is None:
        print(f"ERROR check_hold_area: {reason}")
        return 1
    start_source = arguments.start_odb or arguments.start_def
    start, reason = read(odb, start_source, arguments.lef, arguments.start_def is not None)
    if start is None:
        print(f"ERROR check_hold_area: {reason}")
        return 1

    misses = 0
    share = figures["hold_area"] / figures["cell_area"]
    misses += share >= HOLD_LIMIT
    print(f"{'PASS' if share < HOLD_LIMIT else 'FAIL'} hold buffers: {figures['hold']} cells, {figures['hold_area']:.0f} um2, "
          f"{100 * share:.2f}% of {figures['cell_area']:.0f} um2 in {figures['cells']} cells, limit {100 * HOLD_LIMIT:.0f}%")

    planned = START_UTILIZATION[arguments.level]
    low, high = planned - START_TOLERANCE, planned + START_TOLERANCE
    utilization = start["cell_area"] / start["free_area"]
    good = low - 1e-9 <= utilization <= high + 1e-9
    misses += not good
    print(f"{'PASS' if good else 'FAIL'} start utilization: {100 * utilization:.2f}% of {start['free_area']:.0f} um2 at the "
          f"floorplan, the core ({start['core_area']:.0f} um2) less {start['macros']} macros with their halos; "
          f"specification {100 * planned:.0f}%, accepted {100 * low:.0f}% to {100 * high:.0f}%")

    # Placement, repair and the clock tree add cells to the same core, so the
    # later figure is only reported.
    placed = figures["cell_area"] / figures["free_area"]
    print(f"note utilization: {100 * placed:.2f}% of {figures['free_area']:.0f} um2 in {source}, "
          f"{100 * (placed - utilization):+.2f} points since the floorplan, not judged")
    print(f"{'FAIL' if misses else 'PASS'} check_hold_area: {arguments.level} from {source} and {start_source}, "
          f"{misses} items missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
