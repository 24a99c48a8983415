#!/usr/bin/env python3
"""Scan shift simulation of the stitched tile or top netlist in Verilator"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
SCAN_FLOP = r"sg13g2_sdf\w+"
LOCKUP = "sg13g2_dllrq_1"
BUFFER = r"sg13g2_(buf|dlygate)\w+"
CHAIN_CLOCKS = {
    "tcd_tile": ["sym_clk"] * 8,
    "tcd_top": ["sym_clk"] * 8 + ["apb_clk"],
}
BLOCK_PINS = {"tcd_tile": {"sym_clk", "sym_rst_n", "enable", "scan_en", "scan_mode", "scan_in", "scan_out"}}
MINIMUM_OVERLAP = 256
JOBS = os.environ.get("GATESIM_JOBS", "2")


def cell_models(directory):
    """Yosys models of the kit's cells, written once"""
    models = directory / "sg13g2_cells.v"
    if not models.exists():
        directory.mkdir(parents=True, exist_ok=True)
        script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}.new"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        os.replace(f"{models}.new", models)
    return [models, HERE / "clock_gates.v"]


def successors(netlist, net, chain):
    """Scan cells that take a net, looking through buffers and delay cells"""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net == f"scan_out[{chain}]":
            found.append(("port", net))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SCD" and cell.master.startswith("sg13g2_sdf"):
                found.append(("flop", name))
            elif pin == "D" and cell.master == LOCKUP:
                found.append(("latch", name))
            elif cell.master == "tcd_tile" and pin == f"scan_in[{chain}]":
                found.append(("block", name))
            elif pin == "A" and re.fullmatch(BUFFER, cell.master):
                pending.append(cell.pins["X"])
    return found


def trace_chain(netlist, chain):
    """Registers and blocks from scan_in to scan_out, as the netlist connects them.
    A chain leaves each level's registers through a lock-up latch."""
    flops = []
    blocks = []
    net = f"scan_in[{chain}]"
    previous = None
    while True:
        found = successors(netlist, net, chain)
        if len(found) != 1:
            return flops, blocks, f"{len(found)} scan loads on net {net}"
        kind, name = found[0]
        # A block may take the scan_in port itself; after registers of this
        # level it needs a lock-up latch, as the port does
        if kind == "block" and previous not in (None, "latch", "block"):
            return flops, blocks, f"no lock-up latch before {name}"
        if kind == "port" and previous not in ("latch", "block"):
            return flops, blocks, f"no lock-up latch before {name}"
        if kind == "port":
            return flops, blocks, None
        if kind == "flop":
            flops.append(name)
            net = netlist.cells[name].pins["Q"]
        elif kind == "latch":
            net = netlist.cells[name].pins["Q"]
        else:
            blocks.append(name)
            net = netlist.cells[name].pins.get(f"scan_out[{chain}]")
        previous = kind
        if len(flops) > len(netlist.cells):
            return flops, blocks, "loop"


def expected_chains(netlist, level, block_chains):
    """Length and clock of each chain from the netlist, and the registers left off every chain"""
    chains = []
    on_chain = set()
    for chain, clock in enumerate(CHAIN_CLOCKS[level]):
        flops, blocks, problem = trace_chain(netlist, chain)
        if blocks and block_chains[chain]["problem"]:
            problem = problem or f"tile {block_chains[chain]['problem']}"
        roots = {netlist.clock_root(netlist.cells[name].pins["CLK"], {"sym_clk", "apb_clk"}) for name in flops}
        if roots - {clock}:
            problem = problem or f"clocks {sorted(map(str, roots))}"
        length = len(flops) + len(blocks) * (block_chains[chain]["length"] if blocks else 0)
        chains.append({"chain": chain, "clock": clock, "flops": flops, "blocks": blocks, "length": length, "problem": problem})
        on_chain.update(flops)
    scan_flops = {cell.name for cell in netlist.of_master(SCAN_FLOP)}
    return chains, sorted(scan_flops - on_chain)


def broken_copy(netlist, chains):
    """A copy with chain 2 cut at its middle register and the scan inputs of
    two registers at the same place in chains 5 and 6 swapped"""
    changes = {}
    cut = chains[2]["flops"][len(chains[2]["flops"]) // 2]
    changes[(cut, "SCD")] = "1'b0"
    first = chains[5]["flops"][len(chains[5]["flops"]) // 3]
    second = chains[6]["flops"][len(chains[6]["flops"]) // 3]
    changes[(first, "SCD")] = netlist.cells[second].raw["SCD"]
    changes[(second, "SCD")] = netlist.cells[first].raw["SCD"]
    print(f"broken copy: SCD of {cut} tied to 0 (chain 2), SCD of {first} (chain 5) and {second} (chain 6) swapped")
    return netlist.reconnect(changes), {2, 5, 6}


def verilate(level, sources, work):
    """Compile the bench, on two threads unless GATESIM_JOBS says otherwise"""
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--build-jobs", JOBS, "--verilate-jobs", JOBS,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "-Wno-COMBDLY", "-DFUNCTIONAL", "--top-module", "scan_tb", "-Mdir", str(work / "obj"), "-o", "scan_tb",
    ]
    if level == "tcd_top":
        command.append("-DTOP")
    command += [str(source) for source in sources] + [str(HERE / "scan_tb.sv")]
    with open(work / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"verilator failed, see {work / 'verilator.log'}")
    return work / "obj" / "scan_tb"


def read_trace(path, count):
    inputs = [bytearray() for _ in range(count)]
    outputs = [bytearray() for _ in range(count)]
    for line in path.read_text().split("\n"):
        if not line:
            continue
        _, scan_in, scan_out = line.split()
        scan_in = int(scan_in, 16)
        scan_out = int(scan_out, 16)
        for chain in range(count):
            inputs[chain].append(scan_in >> chain & 1)
            outputs[chain].append(scan_out >> chain & 1)
    return [bytes(bits) for bits in inputs], [bytes(bits) for bits in outputs]


def delay(stream, pattern):
    """The shift by which an output repeats a pattern to the end of the run"""
    cycles = len(stream)
    for shift in range(cycles - MINIMUM_OVERLAP):
        if stream[shift:] == pattern[:cycles - shift]:
            return shift
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tcd_tile", "tcd_top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, help="the tile inside the top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy with broken chains and pass only if exactly those fail")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, not only those that the shift depends on")
    args = parser.parse_args()
    started = time.time()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Chains as the netlist connects them
    netlist = Netlist(args.netlist.read_text())
    tile_chains = [None] * 8
    tile_unchained = []
    sources = cell_models(args.out.parent / "cells")
    if args.level == "tcd_top":
        if args.tile_netlist is None:
            sys.exit("the top needs --tile-netlist")
        tile = Netlist(args.tile_netlist.read_text())
        tile_chains, tile_unchained = expected_chains(tile, "tcd_tile", tile_chains)
        sources += SRAM_MODELS
        if args.full:
            sources.append(args.tile_netlist)
        else:
            text, kept = tile.scan_view(BLOCK_PINS)
            sources.append(args.out / "tcd_tile_scan.v")
            sources[-1].write_text(text)
            print(f"tile: {kept} of {len(tile.cells)} cells in the scan view")
    chains, unchained = expected_chains(netlist, args.level, tile_chains)
    unchained += tile_unchained

    # The netlist under test or its broken copy, whole or reduced to the scan view
    broken = set()
    text = netlist.text
    name = args.level
    if args.broken:
        text, broken = broken_copy(netlist, chains)
        name += "_broken"
    if not args.full:
        view = Netlist(text) if args.broken else netlist
        text, kept = view.scan_view(BLOCK_PINS)
        name += "_scan"
        print(f"{args.level}: {kept} of {len(view.cells)} cells in the scan view")
    if name == args.level:
        sources.append(args.netlist)
    else:
        sources.append(args.out / f"{name}.v")
        sources[-1].write_text(text)
    binary = verilate(args.level, sources, args.out)

    longest = max(chain["length"] for chain in chains)
    cycles = longest + max(MINIMUM_OVERLAP * 2, longest // 4)
    trace = args.out / "trace.txt"
    subprocess.run([str(binary), f"+cycles={cycles}", f"+trace={trace}"], check=True,
                   stdout=subprocess.DEVNULL, cwd=args.out)
    inputs, outputs = read_trace(trace, len(chains))

    # Each chain must return its own pattern after exactly its length
    failed = set()
    lines = [f"{'chain':>5} {'clock':>8} {'registers':>9} {'blocks':>6} {'expected':>8} {'measured':>8}  result"]
    for chain in chains:
        index = chain["chain"]
        measured = delay(outputs[index], inputs[index])
        result = "pass"
        if chain["problem"]:
            result = f"FAIL, netlist: {chain['problem']}"
        elif measured is None:
            others = [(other, delay(outputs[index], inputs[other])) for other in range(len(chains)) if other != index]
            others = [f"chain {other}'s pattern after {shift}" for other, shift in others if shift is not None]
            stuck = len(set(outputs[index][-MINIMUM_OVERLAP:])) == 1
            result = "FAIL, " + (others[0] if others else "stuck" if stuck else "no shifted copy of its pattern")
        elif measured != chain["length"]:
            result = "FAIL, wrong length"
        if result != "pass":
            failed.add(index)
        lines.append(f"{index:>5} {chain['clock']:>8} {len(chain['flops']):>9} {len(chain['blocks']):>6} "
                     f"{chain['length']:>8} {'-' if measured is None else measured:>8}  {result}")
    scan_flops = len(netlist.of_master(SCAN_FLOP))
    if args.level == "tcd_top":
        scan_flops += len(netlist.of_master("tcd_tile")) * len(tile.of_master(SCAN_FLOP))
    on_chains = sum(chain["length"] for chain in chains)
    lines.append(f"scan registers {scan_flops}, on chains {on_chains}, {cycles} shift cycles, "
                 f"{time.time() - started:.0f} s")
    if unchained:
        lines.append(f"FAIL, {len(unchained)} registers on no chain, for example {unchained[0]}")
    report = "\n".join(lines)
    print(report)

    if args.broken:
        detected = failed == broken and not unchained
        verdict = "detected" if detected else f"NOT DETECTED as expected (failing {sorted(failed)})"
        print(f"broken chains {sorted(broken)}: {verdict}")
        (args.out / "result.txt").write_text(report + f"\nbroken chains {sorted(broken)}: {verdict}\n")
        return 0 if detected else 1
    (args.out / "result.txt").write_text(report + "\n")
    return 1 if failed or unchained else 0


if __name__ == "__main__":
    sys.exit(main())
