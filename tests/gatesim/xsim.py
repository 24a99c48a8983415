#!/usr/bin/env python3
"""Four-state simulation of the synthesized tcd_top in Icarus"""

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
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
# The APB reset synchroniser's output stage, which drives PREADY
BROKEN_REGISTER = r"u_apb_reset\.stage\[1\]\S*"


def delayed_cells(directory):
    """The kit's cell models with 0.1 ns from clock to Q.

    Without it, registers behind the tile's clock gate see their clock a few
    delta cycles late and take data that registers on the free clock have
    already changed."""
    directory.mkdir(parents=True, exist_ok=True)
    models = directory / "sg13g2_stdcell_delayed.v"
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", CELLS.read_text(), flags=re.M)
    if count == 0:
        sys.exit(f"no register outputs found in {CELLS}")
    models.write_text(text)
    return models


def broken_copy(path, directory):
    """A copy of the netlist with one reset synchroniser register's reset pin left open"""
    netlist = Netlist(path.read_text())
    names = [name for name in netlist.cells if re.fullmatch(BROKEN_REGISTER, name)]
    if len(names) != 1:
        sys.exit(f"found {len(names)} registers named {BROKEN_REGISTER} in {path}")
    copy = directory / f"{path.stem}_broken.v"
    copy.write_text(netlist.reconnect({(names[0], "RESET_B"): ""}))
    print(f"broken copy: RESET_B of {names[0]} left open")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="tcd_top with the tile as a module")
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy with an open reset pin and pass only if the unknown output is seen")
    args = parser.parse_args()
    started = time.time()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    top = broken_copy(args.netlist, out) if args.broken else args.netlist
    sources = [delayed_cells(out), PRIMITIVES, *SRAM_MODELS, args.tile_netlist, top, HERE / "xsim_tb.sv"]
    compiled = out / "xsim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xsim_tb", "-o", str(compiled)]
    command += [str(source) for source in sources]
    with open(out / "iverilog.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"iverilog failed, see {out / 'iverilog.log'}")
    compile_time = time.time() - started

    with open(out / "xsim.log", "w") as log:
        subprocess.run(["vvp", "-n", str(compiled)], stdout=log, stderr=subprocess.STDOUT, cwd=out)
    log = (out / "xsim.log").read_text()
    print(log.strip())
    print(f"compile {compile_time:.0f} s, simulation {time.time() - started - compile_time:.0f} s")
    passed = "XSIM PASS" in log
    failed = "XSIM FAIL" in log
    if not passed and not failed:
        print("xsim: no verdict from the bench")
        return 1
    if args.broken:
        detected = failed and re.search(r"unknown control output apb_pready [xz]", log) is not None
        print("open reset: " + ("detected" if detected else "NOT DETECTED"))
        return 0 if detected else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
