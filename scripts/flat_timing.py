#!/usr/bin/env python3
"""Flat timing of tcd_top across its tiles, compared with the top's timing on the tile's views."""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
CELL_LIBRARIES = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_LIBRARIES = {"slow": f"{SRAM}_slow_1p08V_125C.lib", "fast": f"{SRAM}_fast_1p32V_m55C.lib"}
CHECKS = {"max": "setup", "min": "hold"}
HOPS = {("adc_out", "adc_in"): "adc hop", ("scan_out", "scan_in"): "scan hop"}
MEAN_CALL = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\s*\]")
PINNED = """# Written by scripts/flat_timing.py from {source}: the port budgets count from
# the reference pins that the session with the tile views chose at this mode
# and corner. In the flat design the mean arrival would also count the tiles'
# registers, and the two sessions would time the ports against different edges.
proc pinned_arrival {{clock name}} {{
    set pins [get_pins -quiet $name]
    if {{[llength $pins] != 1}} {{
        error "flat_timing: the reference pin $name of $clock matches [llength $pins] pins"
    }}
    return [list -clock $clock -reference_pin $pins]
}}

"""


class Session:
    """The figures and boundary paths of one sta session."""

    def __init__(self, path):
        self.tiles, self.buses, self.summary, self.paths = [], {}, {}, []
        self.references = {}
        self.annotation = None
        finished = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "tiles":
                    self.tiles = fields[1].split(",")
                elif kind == "annotation":
                    self.annotation = (int(fields[1]), int(fields[2]))
                elif kind == "summary":
                    self.summary[fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "reference":
                    if self.references.get(fields[1], fields[2]) != fields[2]:
                        raise ValueError(f"{path}:{number}: a second reference pin for {fields[1]}")
                    self.references[fields[1]] = fields[2]
                elif kind == "bus":
                    self.buses[fields[1]] = (fields[2], int(fields[3]))
                elif kind == "path":
                    side, slack, start, end, crossed = fields[1:6]
                    self.paths.append((side, float(slack), start, end, crossed.split(",") if crossed else []))
                elif kind == "end":
                    finished = True
                else:
                    raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
        if not finished or not self.tiles or set(self.summary) != {"setup", "hold"} or self.annotation is None:
            raise ValueError(f"{path} is incomplete")

    def kind(self, crossed):
        """The class of a path from the tile pins it crosses, in order."""
        pins = []
        for name in crossed:
            tile, _, pin = name.partition("/")
            bus = pin.split("[")[0]
            pins.append((tile, bus, self.buses.get(bus, ("", 0))[0]))
        if len(pins) == 1:
            return "top to tile" if pins[0][2] == "input" else "tile to top"
        if len(pins) == 2 and pins[0][2] == "output" and pins[1][2] == "input" and pins[0][0] != pins[1][0]:
            return HOPS.get((pins[0][1], pins[1][1]), "tile to tile")
        return "other"

    def boundary(self):
        """{(side, crossings): (slack, start, end)}, the worst path for each set of tile pins crossed."""
        worst = {}
        for side, slack, start, end, crossed in self.paths:
            if not crossed:
                continue
            key = (side, ",".join(crossed))
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
        return worst


def pinned_constraints(text, source, references):
    """The constraints with every at_mean_arrival replaced by the reference pin that the views' session chose."""
    calls = set(MEAN_CALL.findall(text))
    if calls != set(references):
        raise ValueError(f"{source} calls at_mean_arrival for {', '.join(sorted(calls)) or 'no clock'}, and the session "
                         f"with the tile views chose reference pins for {', '.join(sorted(references)) or 'no clock'}")
    pinned = MEAN_CALL.sub(lambda call: f"[pinned_arrival {call[1]} {{{references[call[1]]}}}]", text)
    for number, line in enumerate(pinned.splitlines(), 1):
        if "mean_arrival" in line.split("#")[0] or "mean_clock_arrival" in line.split("#")[0]:
            raise ValueError(f"{source}:{number}: a mean arrival that can't be pinned: {line.strip()!r}")
    return PINNED.format(source=source) + pinned


def run_session(arguments, mode, corner, view, sdc=None):
    out = ROOT / arguments.out
    stem = f"{mode}_{corner}_{view}"
    result = out / f"{stem}.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "VIEW": view,
        "RESULT": str(result),
        "CELL_LIB": str(PLATFORM / "lib" / CELL_LIBRARIES[corner]),
        "SRAM_LIB": str(PLATFORM / "lib" / SRAM_LIBRARIES[corner]),
        "TILE_LIB": arguments.tile_lib.format(corner=corner),
        "TOP_NETLIST": arguments.top_netlist,
        "TILE_NETLIST": arguments.tile_netlist,
        "TOP_SPEF": arguments.top_spef.format(corner=corner),
        "TILE_SPEF": arguments.tile_spef.format(corner=corner),
        "SDC": sdc or arguments.sdc.format(mode=mode),
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts" / "flat_timing.tcl")]
    began = time.time()
    with open(out / f"{stem}.log", "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return stem, None, f"timed out after {arguments.timeout} s", time.time() - began
    if code != 0 or not result.exists():
        return stem, None, f"sta stopped with code {code}, see {out / (stem + '.log')}", time.time() - began
    try:
        return stem, Session(result), "", time.time() - began
    except (ValueError, IndexError) as error:
        return stem, None, str(error), time.time() - began


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, {corner} stands for slow or fast")
    parser.add_argument("--tile-spef", required=True, help="path, {corner} stands for slow or fast")
    parser.add_argument("--tile-lib", required=True, help="the tile's timing view, {corner} stands for slow or fast")
    parser.add_argument("--sdc", default="flow/sdc/tcd_top.{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CELL_LIBRARIES))
    parser.add_argument("--agree", type=float, default=0.05, help="largest slack difference, ns, between views")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # Inputs
    missing = []
    for corner in arguments.corners:
        for template in (arguments.top_spef, arguments.tile_spef, arguments.tile_lib):
            missing.append(template.format(corner=corner))
        missing += [str(PLATFORM / "lib" / CELL_LIBRARIES[corner]), str(PLATFORM / "lib" / SRAM_LIBRARIES[corner])]
    missing += [arguments.top_netlist, arguments.tile_netlist] + [arguments.sdc.format(mode=mode) for mode in arguments.modes]
    missing = [path for path in missing if not (ROOT / path).is_file()]
    if missing:
        print("ERROR flat_timing: missing " + ", ".join(sorted(set(missing))))
        return 1
    os.makedirs(ROOT / arguments.out, exist_ok=True)

    # One session for each mode, corner and view: the tile views first, then
    # the flat design on the same port budgets (pinned_constraints)
    sessions, failed = {}, []
    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]

    def flat_job(mode, corner):
        model = sessions.get(f"{mode}_{corner}_model")
        if model is None:
            return f"{mode}_{corner}_flat", None, "no session with the tile views to take the port budgets from", 0.0
        source = arguments.sdc.format(mode=mode)
        try:
            text = pinned_constraints((ROOT / source).read_text(), source, model.references)
        except ValueError as error:
            return f"{mode}_{corner}_flat", None, str(error), 0.0
        pinned = ROOT / arguments.out / f"{mode}_{corner}_flat.sdc"
        pinned.write_text(text)
        return run_session(arguments, mode, corner, "flat", str(pinned))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for batch in ([lambda mode=mode, corner=corner: run_session(arguments, mode, corner, "model") for mode, corner in cases],
                      [lambda mode=mode, corner=corner: flat_job(mode, corner) for mode, corner in cases]):
            for stem, session, error, seconds in pool.map(lambda job: job(), batch):
                print(f"{'ran' if session else 'ERROR'} {stem}: {seconds:.0f} s{' ' + error if error else ''}")
                if session:
                    sessions[stem] = session
                else:
                    failed.append(stem)
    if failed:
        print(f"FAIL flat_timing: {len(failed)} sessions did not run ({', '.join(failed)})")
        return 1

    misses = 0

    def item(good, text):
        nonlocal misses
        misses += not good
        print(f"{'PASS' if good else 'FAIL'} {text}")

    for mode in arguments.modes:
        for corner in arguments.corners:
            flat, model = sessions[f"{mode}_{corner}_flat"], sessions[f"{mode}_{corner}_model"]
            where = f"{mode} {corner}"
            for clock, pin in sorted(model.references.items()):
                print(f"note {where}: {clock} port budgets count from {pin} in both sessions")

            # Whole design
            for check in ("setup", "hold"):
                worst, total = flat.summary[check]
                item(worst >= 0, f"{where} flat {check}: WNS {worst:.3f} ns, TNS {total:.3f} ns "
                     f"(tiles as views: WNS {model.summary[check][0]:.3f}, TNS {model.summary[check][1]:.3f})")
            unannotated, partial = flat.annotation
            print(f"note {where} flat parasitics: {unannotated} drivers unannotated, {partial} partially")

            # Boundary paths of both views side by side
            flat_paths, model_paths = flat.boundary(), model.boundary()
            listing = ROOT / arguments.out / f"boundary_{mode}_{corner}.tsv"
            by_kind = collections.defaultdict(list)
            with open(listing, "w") as handle:
                handle.write("class\tcheck\ttile pins\tflat slack\tview slack\tdifference\tstartpoint\tendpoint\n")
                for key in sorted(set(flat_paths) | set(model_paths)):
                    side, crossed = key
                    kind = flat.kind(crossed.split(","))
                    flat_slack = flat_paths.get(key, (None, "", ""))[0]
                    model_slack = model_paths.get(key, (None, "", ""))[0]
                    start, end = (flat_paths.get(key) or model_paths[key])[1:]
                    difference = None if flat_slack is None or model_slack is None else model_slack - flat_slack
                    by_kind[(kind, CHECKS[side])].append((crossed, flat_slack, model_slack, difference))
                    cells = [kind, CHECKS[side], crossed] + ["" if value is None else f"{value:.3f}"
                                                               for value in (flat_slack, model_slack, difference)]
                    handle.write("\t".join(cells + [start, end]) + "\n")

            # Every hop between neighbours must be timed
            expected = {"adc hop": (len(flat.tiles) - 1) * flat.buses.get("adc_in", ("", 0))[1]}
            if mode == "shift":
                expected["scan hop"] = (len(flat.tiles) - 1) * flat.buses.get("scan_in", ("", 0))[1]
            for (kind, check), rows in sorted(by_kind.items()):
                timed = [row for row in rows if row[1] is not None]
                compared = [row for row in rows if row[3] is not None]
                worst = min(timed, key=lambda row: row[1]) if timed else None
                text = f"{where} {kind} {check}: {len(timed)} paths"
                if worst:
                    failing = sum(row[1] < 0 for row in timed)
                    text += f", worst {worst[1]:.3f} ns at {worst[0]}, {failing} negative"
                item(bool(timed) and worst[1] >= 0, text)
                if compared:
                    largest = max(compared, key=lambda row: abs(row[3]))
                    optimistic = sum(row[3] > arguments.agree for row in compared)
                    pessimistic = sum(row[3] < -arguments.agree for row in compared)
                    alone = len(rows) - len(compared)
                    item(not optimistic and not pessimistic and not alone,
                         f"{where} {kind} {check} against the tile views: {len(compared)} compared, largest difference "
                         f"{largest[3]:+.3f} ns at {largest[0]}, {optimistic} views more optimistic and {pessimistic} "
                         f"more pessimistic than {arguments.agree} ns, {alone} in one view only")
                else:
                    item(False, f"{where} {kind} {check}: no path in both views to compare")
            for kind, count in expected.items():
                for check in ("setup", "hold"):
                    timed = [row for row in by_kind.get((kind, check), []) if row[1] is not None]
                    item(len(timed) == count, f"{where} {kind} {check}: {len(timed)} of {count} hops timed flat")
            shown = listing.relative_to(ROOT) if listing.is_relative_to(ROOT) else listing
            print(f"note {where}: every boundary path is listed in {shown}")

    print(f"{'FAIL' if misses else 'PASS'} flat_timing: {misses} items missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
