"""Core clock gate of the tile after a disable (tb/tcd_tile_gate_tb.sv) on Verilator"""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "tcd_tile_gate_tb.sv"
TILE = ROOT / "rtl" / "tcd_tile.sv"
UNITS = [ROOT / "rtl" / f"{name}.sv" for name in ("tcd_reset_sync", "tcd_clock_gate", "tcd_adc_stage", "tcd_tile_in",
                                                   "tcd_lookahead", "tcd_acs", "tcd_survivor")]
CELLS = ROOT / "tests" / "gatesim" / "clock_gates.v"

CLOSED = "but the gate should be closed"
OPEN = "but the gate should be open"

# Broken copies of the tile: the text replaced and the failure that the bench must print. Every one but
# drain_one_short and gate_without_enable changes nothing at the tile's ports.
BROKEN = {
    "drain_one_long": ("drain <= 5'(LATENCY + 1);", "drain <= 5'(LATENCY + 2);", CLOSED),
    "drain_one_short": ("drain <= 5'(LATENCY + 1);", "drain <= 5'(LATENCY);", OPEN),
    "drain_never_ends": ("drain <= drain - 5'd1;", "drain <= drain - 5'd0;", CLOSED),
    "count_bit_inverted": ("end else if (drain != 5'd0) begin\n        drain <= drain - 5'd1;\n",
                           "end else begin\n        drain <= (drain != 5'd0 ? drain - 5'd1 : drain) ^ 5'd4;\n", CLOSED),
    "count_bit_stuck": ("drain <= drain - 5'd1;\n      end\n",
                        "drain <= drain - 5'd1;\n      end\n      drain[2] <= 1'b1;\n", CLOSED),
    "count_wraps": ("end else if (drain != 5'd0) begin", "end else if (1'b1) begin", CLOSED),
    "gate_without_enable": (".enable      (enable_q | (drain != 5'd0)),", ".enable      (drain != 5'd0),", OPEN),
    "test_enable_high": (".test_enable (scan_mode),", ".test_enable (1'b1),", CLOSED),
}


@pytest.fixture(scope="module")
def verilator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")


def run_bench(folder, tile_text, depth=12):
    """Builds the bench around the given tile text and returns the simulation output."""
    tile = folder / "tcd_tile.sv"
    tile.write_text(tile_text)
    sources = [str(BENCH), str(CELLS)] + [str(path) for path in UNITS] + [str(tile)]
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "tcd_tile_gate_tb",
                            f"-GDEPTH={depth}", "-Mdir", str(folder / "obj")] + sources,
                           capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    result = subprocess.run([str(folder / "obj" / "Vtcd_tile_gate_tb")], cwd=folder,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def parse(output):
    """Returns the failure count and the figures of the GATE line."""
    found = re.search(r"^RESULT failures=(-?\d+)$", output, re.M)
    assert found, "no RESULT line in the bench output:\n" + output[-3000:]
    figures = re.search(r"^GATE (.*)$", output, re.M)
    assert figures, "no GATE line in the bench output:\n" + output[-3000:]
    values = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", figures.group(1))}
    return int(found.group(1)), values


@pytest.mark.parametrize("depth", [12, 14, 16])
def test_real_tile_closes_on_time(verilator, tmp_path, depth):
    output = run_bench(tmp_path, TILE.read_text(), depth)
    failures, figures = parse(output)
    misses = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert failures == 0, "\n".join(misses)

    # Every distance from the last word to the disable was reached, and the traffic really ran
    latency = depth + 5
    assert figures["depth"] == depth
    assert figures["drain_closures"] >= latency + 2
    assert figures["closures"] >= 2 * latency
    assert figures["openings"] >= 2 * latency
    assert figures["words"] > 1000
    assert figures["decisions"] == figures["words"]


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_tile_is_reported(verilator, tmp_path, name):
    old, new, message = BROKEN[name]
    text = TILE.read_text()
    assert text.count(old) == 1, f"'{old}' is not in {TILE.name} exactly once"
    output = run_bench(tmp_path, text.replace(old, new))
    failures, _ = parse(output)
    assert failures > 0, f"the bench passes the broken copy '{name}'"
    assert message in output, output[-3000:]
