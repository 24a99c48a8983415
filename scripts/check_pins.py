#!/usr/bin/env python3
"""Checks that each west bus pin of the tile has its east partner at the same offset and layer."""

import argparse
import re
import sys

from lef_pins import read_macro


def bits(macro, bus):
    """{index: pin name} of a bus."""
    found = {}
    for name in macro.pins:
        match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
        elif name == bus:
            found[0] = name
    return found


def pair_problem(macro, west, east):
    """Why a west pin and its east partner don't line up, or None."""
    if west is None or east is None:
        return f"{west or east} has no partner"
    west_shapes, east_shapes = macro.pins[west]["shapes"], macro.pins[east]["shapes"]
    if len(west_shapes) != 1 or len(east_shapes) != 1:
        return f"{west} has {len(west_shapes)} shapes and {east} {len(east_shapes)}, not one each"
    (west_layer, wx1, wy1, wx2, wy2), (east_layer, ex1, ey1, ex2, ey2) = west_shapes[0], east_shapes[0]
    west_edge, east_edge = macro.edge(west_shapes[0]), macro.edge(east_shapes[0])
    if (west_edge, east_edge) != ("west", "east"):
        return f"{west} on the {west_edge} edge, {east} on the {east_edge} edge"
    if west_layer != east_layer:
        return f"{west} on {west_layer}, {east} on {east_layer}"
    if (wy1, wy2) != (ey1, ey2):
        return f"{west} at y {wy1 / 1000:.3f} to {wy2 / 1000:.3f}, {east} at y {ey1 / 1000:.3f} to {ey2 / 1000:.3f}"
    if wx2 - wx1 != ex2 - ex1:
        return f"{west} reaches {(wx2 - wx1) / 1000:.3f} um into the tile, {east} {(ex2 - ex1) / 1000:.3f} um"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="tcd_tile")
    parser.add_argument("--pairs", nargs="+", default=["adc_in:adc_out", "scan_in:scan_out"],
                        help="west bus and east bus, joined by a colon")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        print(f"ERROR check_pins: {error}")
        return 1

    misses = 0
    for pair in arguments.pairs:
        west_bus, east_bus = pair.split(":")
        west, east = bits(macro, west_bus), bits(macro, east_bus)
        problems = [] if west and east else [f"{west_bus if not west else east_bus} not in {arguments.lef}"]
        aligned = 0
        for index in sorted(set(west) | set(east)):
            problem = pair_problem(macro, west.get(index), east.get(index))
            if problem:
                problems.append(problem)
            else:
                aligned += 1
        misses += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'} {west_bus}/{east_bus}: {aligned} of {len(set(west) | set(east))} bits "
              f"at identical offsets on one layer" + (f"; {len(problems)} misses, first: {'; '.join(problems[:4])}" if problems else ""))
    print(f"{'FAIL' if misses else 'PASS'} check_pins: {misses} buses missed, {arguments.macro} is {macro.width / 1000:.3f} x {macro.height / 1000:.3f} um")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
