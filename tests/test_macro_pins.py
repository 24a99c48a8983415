"""The capture SRAMs' synchronous pins are driven only from registers without an asynchronous reset"""

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
LIBRARIES = [PLATFORM / "sg13g2_stdcell_slow_1p08V_125C.lib",
             PLATFORM / "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"]
SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"

REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
             "$dffsre"}
CLEARED = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

# The write enable back on the sequencing block's asynchronous reset, as the
# capture unit had it
CLEARED_WRITE = ("    ram_write <= sampling;\n",
                 "",
                 "  always_ff @(posedge sym_clk or negedge sym_rst_n) begin\n"
                 "    if (!sym_rst_n) begin\n      ram_write <= 1'b0;\n    end else begin\n"
                 "      ram_write <= sampling;\n    end\n  end\n\nendmodule")


@pytest.fixture(scope="module")
def yosys():
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    missing = [str(path) for path in LIBRARIES if not path.is_file()]
    if missing:
        pytest.fail("missing " + ", ".join(missing))


def elaborate(folder, capture_text):
    """Flattens tcd_top with the tile as a black box and returns its netlist as Yosys JSON."""
    top = json.loads((ROOT / "designs" / "tcd_top.json").read_text())["files"]
    tile = json.loads((ROOT / "designs" / "tcd_tile.json").read_text())["files"]
    capture = folder / "tcd_capture.sv"
    capture.write_text(capture_text)
    # The tile's own module stays out of the second read, as in synthesis
    files = [str(capture) if name == "rtl/tcd_capture.sv" else str(ROOT / name) for name in top
             if not re.search(r"^\s*module\s+tcd_tile\b", (ROOT / name).read_text(), re.MULTILINE)]
    netlist = folder / "tcd_top.json"
    script = "".join(f"read_liberty -lib {path}; " for path in LIBRARIES)
    script += (f"read_slang -D SYNTHESIS --top tcd_tile {' '.join(str(ROOT / name) for name in tile)}; "
               "blackbox tcd_tile; "
               f"read_slang -D SYNTHESIS --top tcd_top {' '.join(files)}; "
               f"hierarchy -check -top tcd_top; proc; flatten; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600, cwd=folder)
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    return json.loads(netlist.read_text())["modules"]["tcd_top"]


def cleared_sources(module):
    """Maps each SRAM input pin to the registers with an asynchronous reset in its fan-in."""
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    found = {}
    srams = [name for name, cell in cells.items() if cell["type"] == SRAM]
    for sram in srams:
        cell = cells[sram]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port == "A_CLK":
                continue
            seen, stack, sources = set(), list(bits), set()
            while stack:
                bit = stack.pop()
                if not isinstance(bit, int) or bit in seen or bit not in driver:
                    continue
                seen.add(bit)
                source = cells[driver[bit]]
                if source["type"] in REGISTERS or not source["type"].startswith("$"):
                    if source["type"] in CLEARED:
                        sources.add(driver[bit])
                    continue
                for other, other_bits in source["connections"].items():
                    if source["port_directions"].get(other) == "input":
                        stack.extend(other_bits)
            if sources:
                found[f"{sram}.{port}"] = sorted(sources)
    return srams, found


def test_sram_pins_have_no_cleared_driver(yosys, tmp_path):
    srams, found = cleared_sources(elaborate(tmp_path, (ROOT / "rtl" / "tcd_capture.sv").read_text()))
    assert len(srams) == 4, srams
    assert not found, found


def test_cleared_write_enable_fails(yosys, tmp_path):
    text = (ROOT / "rtl" / "tcd_capture.sv").read_text()
    assert text.count(CLEARED_WRITE[0]) == 1
    text = text.replace(CLEARED_WRITE[0], CLEARED_WRITE[1])
    text = text[:text.rindex("endmodule")] + CLEARED_WRITE[2] + "\n"
    srams, found = cleared_sources(elaborate(tmp_path, text))
    assert len(srams) == 4, srams
    pins = sorted(found)
    assert len(pins) == 8, found
    assert all(re.search(r"\.A_(MEN|WEN)$", pin) for pin in pins), found
