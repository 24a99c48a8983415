#!/usr/bin/env python3
"""Insertion and skew of sym_clk and apb_clk over the registers of tcd_top and its tiles, measured flat."""

import argparse
import concurrent.futures
import os
import pathlib
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import CELL_LIBRARIES, PLATFORM, SRAM_LIBRARIES  # noqa: E402

INSERTION_LIMIT = 4.6
SKEW_LIMIT = 0.6

# The hop hold budget assumes at most this skew between neighbouring tiles'
# clock pins. Both ends of a hop are the same register of the tile, so it is
# also the skew between the two registers.
HOP_SKEW_LIMIT = 0.15

# The tile's constraints let the neighbour's register launch this much before
# the tile's own mean arrival (the -min input delay on adc_in).
TILE_HOLD_BUDGET = 0.35


def read_result(path):
    tiles, registers, hops, unclocked, finished = [], {}, [], [], False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tiles":
                tiles = fields[1].split(",")
            elif fields[0] == "register":
                name, cell, clock, early, late = fields[1:6]
                # Halfway between early and late, the arrival without the derates
                registers[name] = (cell, clock, (float(early) + float(late)) / 2)
            elif fields[0] == "hop":
                hops.append((fields[1], fields[2]))
            elif fields[0] == "unclocked":
                unclocked.append(fields[1])
            elif fields[0] == "end":
                finished = True
            else:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
    if not finished or not tiles or not registers:
        raise ValueError(f"{path} is incomplete")
    return tiles, registers, hops, unclocked


def level(name, tiles):
    head = name.split("/")[0]
    return head if head in tiles else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, {corner} stands for slow or fast")
    parser.add_argument("--tile-spef", required=True, help="path, {corner} stands for slow or fast")
    parser.add_argument("--sdc", default="flow/sdc/tcd_top.func.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CELL_LIBRARIES))
    parser.add_argument("--clocks", nargs="+", default=["sym_clk", "apb_clk"],
                        help="clocks to measure; the first is the tiles' clock, whose ADC hops are checked")
    parser.add_argument("--out", default="build/checks/clock_flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    inputs = [arguments.top_netlist, arguments.tile_netlist, arguments.sdc]
    for corner in arguments.corners:
        inputs += [arguments.top_spef.format(corner=corner), arguments.tile_spef.format(corner=corner)]
    missing = [path for path in inputs if not (ROOT / path).is_file()]
    if missing:
        print("ERROR clock_flat: missing " + ", ".join(missing))
        return 1
    out = ROOT / arguments.out
    os.makedirs(out, exist_ok=True)

    misses = 0

    def item(good, text):
        nonlocal misses
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} {text}")

    def run_session(corner):
        result = out / f"{corner}.tsv"
        result.unlink(missing_ok=True)
        environment = dict(os.environ, VIEW="flat", RESULT=str(result),
                           CELL_LIB=str(PLATFORM / "lib" / CELL_LIBRARIES[corner]),
                           SRAM_LIB=str(PLATFORM / "lib" / SRAM_LIBRARIES[corner]),
                           TOP_NETLIST=arguments.top_netlist, TILE_NETLIST=arguments.tile_netlist,
                           TOP_SPEF=arguments.top_spef.format(corner=corner),
                           TILE_SPEF=arguments.tile_spef.format(corner=corner), SDC=arguments.sdc)
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts" / "clock_flat.tcl")]
        began = time.time()
        with open(out / f"{corner}.log", "w") as log:
            try:
                code = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "a time-out"
        try:
            if code != 0:
                raise ValueError(f"sta stopped with {code}, see {out / (corner + '.log')}")
            return corner, read_result(result), time.time() - began
        except (OSError, ValueError) as error:
            return corner, error, time.time() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run_session, arguments.corners))
    for corner, outcome, seconds in results:
        print(f"{'ERROR' if isinstance(outcome, Exception) else 'ran'} {corner}: {seconds:.0f} s"
              + (f" {outcome}" if isinstance(outcome, Exception) else ""))
    if any(isinstance(outcome, Exception) for _, outcome, _ in results):
        print("FAIL clock_flat: a session did not run")
        return 1

    for corner, (tiles, registers, hops, unclocked), _ in results:
        # Insertion and skew over both levels, for each clock
        by_clock = {}
        for clock in arguments.clocks:
            clocked = {name: entry for name, entry in registers.items() if entry[1] == clock}
            if not clocked:
                item(False, f"{corner}: no register on {clock}")
                continue
            arrivals = {name: entry[2] for name, entry in clocked.items()}
            by_clock[clock] = arrivals
            latest = max(arrivals, key=arrivals.get)
            earliest = min(arrivals, key=arrivals.get)
            item(arrivals[latest] <= INSERTION_LIMIT,
                 f"{corner} {clock} insertion: {arrivals[latest]:.3f} ns at {latest}, limit {INSERTION_LIMIT} ns")
            skew = arrivals[latest] - arrivals[earliest]
            item(skew <= SKEW_LIMIT, f"{corner} {clock} skew: {skew:.3f} ns over {len(arrivals)} registers, "
                 f"{arrivals[earliest]:.3f} ns at {earliest}, limit {SKEW_LIMIT} ns")
        others = sorted({entry[1] for entry in registers.values()} - set(arguments.clocks))
        if others:
            print(f"note {corner}: registers on other clocks, not measured: {', '.join(others)}")
        arrivals = by_clock.get(arguments.clocks[0])
        if arrivals is None:
            continue

        for part in ["top"] + tiles:
            values = [value for name, value in arrivals.items() if level(name, tiles) == part]
            if values:
                print(f"note {corner} {part}: {len(values)} registers, arrivals {min(values):.3f} to {max(values):.3f} ns, "
                      f"mean {statistics.fmean(values):.3f} ns")
        if unclocked:
            print(f"note {corner}: {len(unclocked)} register clock pins see no clock, first {unclocked[0]}")

        # Hops between neighbouring tiles: a capture clocked later than the
        # launch eats into the hop's hold margin.
        expected = {(tile, other) for tile, other in zip(tiles, tiles[1:])}
        by_pair = {}
        for launch, capture in hops:
            pair = (level(launch, tiles), level(capture, tiles))
            if pair in expected and launch in arrivals and capture in arrivals:
                by_pair.setdefault(pair, []).append(arrivals[capture] - arrivals[launch])
        means = {part: statistics.fmean([value for name, value in arrivals.items() if level(name, tiles) == part])
                 for part in tiles if any(level(name, tiles) == part for name in arrivals)}
        for pair in sorted(expected):
            skews = by_pair.get(pair, [])
            if not skews:
                item(False, f"{corner} ADC hop {pair[0]} to {pair[1]}: no hop registers found")
                continue
            worst = max(skews, key=abs)
            item(abs(worst) <= HOP_SKEW_LIMIT,
                 f"{corner} ADC hop {pair[0]} to {pair[1]}: {len(skews)} register pairs, capture minus launch "
                 f"{min(skews):+.3f} to {max(skews):+.3f} ns, limit {HOP_SKEW_LIMIT} ns")

            # The tile's own hold budget at adc_in counts from its mean arrival
            early = min(arrivals[launch] - means[pair[1]] for launch, capture in hops
                        if (level(launch, tiles), level(capture, tiles)) == pair and launch in arrivals)
            print(f"note {corner} ADC hop {pair[0]} to {pair[1]}: earliest launch {early:+.3f} ns from the mean arrival "
                  f"of {pair[1]}, which the tile's constraints allow down to {-TILE_HOLD_BUDGET:+.2f} ns")

    print(f"{'FAIL' if misses else 'PASS'} clock_flat: {misses} items missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
