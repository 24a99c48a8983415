#!/usr/bin/env python3
"""Holds a placed database, its floorplan stage and the flow's settings to the floorplan and scan targets.

Prints one line per item and exits non-zero on any miss. It runs itself again
under OpenROAD's Python, which has the database reader.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_hold_area import START_TOLERANCE, measure  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]
SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TILE = "tcd_tile"
ROW_HEIGHT = 3.78
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The plan of each level. Its utilization is the starting one, held on the
# floorplan stage's database.
PLANS = {
    "tcd_tile": {
        "utilization": 0.54,
        "top_layer": "Metal4",
        "chains": 8,
        "sides": {
            "west": [r"adc_in\[", r"scan_in\["],
            "east": [r"adc_out\[", r"scan_out\["],
            "north": [r"in_valid$", r"in_data\[", r"taps\[", r"enable$", r"sym_clk$", r"sym_rst_n$",
                      r"scan_en$", r"scan_mode$"],
            "south": [r"out_valid$", r"out_data\[", r"echo_valid$", r"echo_data\["],
        },
        "mirrored": [("adc_in[{}]", "adc_out[{}]", 128), ("scan_in[{}]", "scan_out[{}]", 8)],
    },
    "tcd_top": {
        "utilization": 0.52,
        "top_layer": "Metal5",
        "chains": 9,
        "channel_um": 25.0,
        "sides": {
            "west": [r"adc_in\[", r"apb_", r"sym_rst_n$", r"scan_"],
            "east": [r"adc_out\["],
            "north": [r"eq\d_", r"sym_clk$"],
            "south": [r"pcs\d_"],
        },
        "mirrored": [],
    },
}


def settings(path):
    """The 'set NAME VALUE' lines of a setup file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match[1]] = match[2]
    return values


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        self.failed += not good


def load(odb_path, def_path, lefs=()):
    import odb
    database = odb.dbDatabase.create()
    if odb_path:
        odb.read_db(database, odb_path)
    else:
        for lef in LEFS + list(lefs):
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), def_path)
    return database


def side_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def start_block(arguments):
    """The floorplan stage's block and its path, or None and the reason."""
    path = arguments.start_odb or arguments.start_def
    if not path:
        return None, "no floorplan database given (--start-odb)"
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    chip = load(arguments.start_odb, arguments.start_def, arguments.lef).getChip()
    if chip is None or chip.getBlock() is None:
        return None, f"{path} holds no design"
    return chip.getBlock(), path


def check_utilization(block, start, source, plan, setup, report):
    planned = plan["utilization"]
    low, high = planned - START_TOLERANCE, planned + START_TOLERANCE
    figures = measure(start) if start else None
    if figures and figures["cells"] and figures["free_area"] > 0:
        value = figures["cell_area"] / figures["free_area"]
        report.item("start_utilization", low - 1e-9 <= value <= high + 1e-9,
                    f"{value:.3f} of the core less macros and halos at the floorplan, "
                    f"specification {planned:.2f}, accepted {low:.2f} to {high:.2f}")
    else:
        report.item("start_utilization", False, f"{source} has no cells or no core" if start else source)

    # Placement adds buffers, taps and repair to the same core, so this
    # figure is only reported.
    placed = measure(block)
    if placed["free_area"] > 0:
        print(f"note utilization: {placed['cell_area'] / placed['free_area']:.3f} of the core less macros and halos "
              f"in the database under check, not judged")
    else:
        print("note utilization: the database under check has no core")

    setting = float(setup.get("utilization", "nan"))
    report.item("utilization_setting", abs(setting - planned) < 1e-6,
                f"flow sets {setting}, plan {planned}")


def check_macros(block, plan, setup, report, units):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.item("halos", True, "no macros at this level")
        return
    die = block.getDieArea()
    core = block.getCoreArea()
    for inst in macros:
        halo = inst.getHalo()
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        report.item(f"halo {inst.getName()}", halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0,
                    "keep-out around the macro" if halo else "no halo")
        report.item(f"inside {inst.getName()}", inside, "within the core")

    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == TILE), key=lambda inst: inst.getBBox().xMin())
    if plan.get("channel_um") is not None:
        report.item("tiles", len(tiles) == 4, f"{len(tiles)} instances of {TILE}")
        rows = {inst.getBBox().yMin() for inst in tiles}
        orients = {inst.getOrient() for inst in tiles}
        report.item("tile_row", len(rows) == 1 and orients == {"R0"}, f"bottoms {sorted(r / units for r in rows)} um, orientations {sorted(orients)}")
        for west, east in zip(tiles, tiles[1:]):
            gap = (east.getBBox().xMin() - west.getBBox().xMax()) / units
            report.item(f"channel {west.getName()}-{east.getName()}", 0 <= gap <= plan["channel_um"],
                        f"{gap:.2f} um, at most {plan['channel_um']:.0f}")

    # Each SRAM stands in the north band above a tile, in the middle of the
    # band's height, with its pin edge toward the tile and the capture logic
    core_top = block.getCoreArea().yMax()
    for inst in macros:
        if inst.getMaster().getName() != SRAM:
            continue
        box = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND")]
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins) if pins else box.yMax()
        middle = (box.xMin() + box.xMax()) / 2
        below = [tile for tile in tiles if tile.getBBox().xMin() <= middle <= tile.getBBox().xMax() and tile.getBBox().yMax() <= box.yMin()]
        facing = pin_y < (box.yMin() + box.yMax()) / 2
        if below:
            halo = below[0].getHalo()
            band_bottom = below[0].getBBox().yMax() + (halo.yMax() if halo else 0)
            under, over = (box.yMin() - band_bottom) / units, (core_top - box.yMax()) / units
            centred = abs(under - over) <= 2 * ROW_HEIGHT
            place = f"above {below[0].getName()}, {under:.2f} um of band below it and {over:.2f} um above"
        else:
            centred, place = False, "above no tile"
        report.item(f"sram {inst.getName()}", bool(below) and facing and centred,
                    f"orientation {inst.getOrient()}, pins on the {'south' if facing else 'north'} edge, {place}")


def check_pins(block, plan, setup, report, units):
    die = block.getDieArea()
    wrong, unplaced, counted = [], [], 0
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        places[name] = box
        side = side_of(box, die)
        planned = [edge for edge, patterns in plan["sides"].items() if any(re.match(pattern, name) for pattern in patterns)]
        counted += 1
        if side not in planned:
            wrong.append(f"{name} on {side}, planned {'/'.join(planned) or 'nowhere'}")
    report.item("pin_sides", not wrong and not unplaced,
                f"{counted} pins checked" + (f"; wrong: {', '.join(wrong[:6])}" if wrong else "")
                + (f"; unplaced: {', '.join(unplaced[:6])}" if unplaced else ""))
    clock = places.get("sym_clk")
    middle = (die.xMin() + die.xMax()) / 2
    report.item("clock_pin", clock is not None and abs((clock.xMin() + clock.xMax()) / 2 - middle) <= 0.02 * die.dx(),
                f"sym_clk {((clock.xMin() + clock.xMax()) / 2 - middle) / units:+.2f} um from the middle of the north edge"
                if clock else "sym_clk is not placed")
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE), key=lambda inst: inst.getBBox().xMin())
    for port, tile in enumerate(tiles):
        box = tile.getBBox()
        pins = [name for name in places if re.match(rf"(eq|pcs){port}_", name)]
        outside = [name for name in pins if not box.xMin() <= places[name].xMin() and places[name].xMax() <= box.xMax()]
        report.item(f"port {port} pins", pins and not outside, f"{len(pins)} eq{port}/pcs{port} pins within the x span of {tile.getName()}"
                    + (f"; outside: {', '.join(outside[:4])}" if outside else ""))
    for west, east, count in plan["mirrored"]:
        misses = []
        for index in range(count):
            a, b = places.get(west.format(index)), places.get(east.format(index))
            if a is None or b is None or a.yMin() != b.yMin():
                misses.append(west.format(index))
        report.item(f"mirrored {west.format('*')}", not misses, f"{count - len(misses)} of {count} at identical offsets"
                    + (f"; first miss {misses[0]}" if misses else ""))


def check_layers(block, plan, setup, report, units):
    layers = setup.get("signal_layers", "")
    top = layers.split("-")[-1] if layers else ""
    report.item("routing_layers", top == plan["top_layer"], f"flow routes signals on {layers or 'nothing'}, plan up to {plan['top_layer']}")
    highest = LAYERS.index(plan["top_layer"])
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if LAYERS.index(box.getTechLayer().getName()) > highest:
                    above.append(bterm.getName())
    report.item("pin_layers", not above, f"signal pins up to {plan['top_layer']}" + (f"; above: {', '.join(above[:6])}" if above else ""))


def reached(net):
    """Chain elements and ports that a net reaches, through buffers, inverters and delay cells."""
    elements, ports, queue = [], [], [net]
    while queue:
        net = queue.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                elements.append((inst.getName(), inst.findITerm("Q").getNet()))
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                elements.append(("lock-up", inst.findITerm("Q").getNet()))
            elif master == TILE and pin.startswith("scan_in"):
                elements.append((inst.getName(), inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                output = inst.findITerm("Y" if master.startswith("sg13g2_inv") else "X")
                if output.getNet() is not None:
                    queue.append(output.getNet())
    return elements, ports


def follow(net):
    """The chain from a scan input, and the ports where it ends."""
    path, seen = [], set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        elements, ports = reached(net)
        if len(elements) != 1:
            return path, [port for port in ports if port.startswith("scan_out")] if not elements else ["a fork"]
        name, net = elements[0]
        path.append(name)
    return path, []


def check_scan(block, plan, setup, report, units):
    chains = int(setup.get("scan_chains", "0"))
    report.item("scan_setting", chains == plan["chains"], f"flow stitches {chains} chains, plan {plan['chains']}")
    for index in range(plan["chains"]):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            report.item(f"chain {index}", False, "scan_in port has no net")
            continue
        path, ends = follow(start.getNet())
        blocks = [step for step in path if step.startswith("u_tile")]
        registers = [step for step in path if step != "lock-up" and step not in blocks]
        good = f"scan_out[{index}]" in ends and registers and path.count("lock-up")
        report.item(f"chain {index}", bool(good), f"{len(registers)} registers, {path.count('lock-up')} lock-up latches, "
                    f"blocks {blocks}, ends at {', '.join(ends) or 'nothing'}")


CHECKS = {"utilization": check_utilization, "macros": check_macros, "pins": check_pins,
          "layers": check_layers, "scan": check_scan}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="defn", help="DEF, read with the kit's LEFs")
    start = parser.add_mutually_exclusive_group()
    start.add_argument("--start-odb", help="the floorplan stage's database, for the starting utilization")
    start.add_argument("--start-def", help="the floorplan stage as DEF, read like --def")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEFs for a DEF, such as the tile's abstract")
    parser.add_argument("--settings", help="the flow's setup file (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--only", nargs="+", choices=sorted(CHECKS), help="run only these groups")
    arguments = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL|ERROR|note) ", line)]
        print("\n".join(lines))
        if result.returncode == 0 and not any(line.startswith("FAIL") for line in lines) and lines and lines[-1].startswith("PASS"):
            return 0
        if not lines:
            print(result.stdout[-2000:])
            print("ERROR check_floorplan: the check did not run")
        return 1

    plan = PLANS[arguments.level]
    setup_path = arguments.settings or os.path.join("flow", arguments.level, "setup.tcl")
    setup = settings(setup_path)
    block = load(arguments.odb, arguments.defn, arguments.lef).getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    report = Report()
    for name, check in CHECKS.items():
        if arguments.only and name not in arguments.only:
            continue
        if check is check_utilization:
            check(block, *start_block(arguments), plan, setup, report)
        else:
            check(block, plan, setup, report, units)
    print(f"{'FAIL' if report.failed else 'PASS'} summary: {report.failed} items missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
