"""sym_rst_n during a capture (tb/tcd_capture_reset_tb.sv) on Icarus, with the kit's SRAM model"""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "tcd_capture_reset_tb.sv"
CAPTURE = ROOT / "rtl" / "tcd_capture.sv"
CAPTURE_RAM = ROOT / "rtl" / "tcd_capture_ram.sv"
CELLS = [ROOT / "rtl" / name for name in ("tcd_sync_cell.sv", "tcd_handshake_rx.sv", "tcd_reset_sync.sv")]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [KIT / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", KIT / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The unit as it was while its SRAM pin registers cleared asynchronously
PREMEND = ROOT / "tests" / "cases" / "capture_premend"

# Must match the bench's run table: the reset's delay after the edge that writes the word, and the word
RUNS = [(0.10, 200), (0.50, 37), (1.10, 128), (4.00, 0), (7.50, 254), (7.90, 99)]
CHECKS = ["pins", "window", "written", "landing", "kept", "stopped", "status", "read", "setup"]

# Broken copies of tcd_capture.sv: the text replaced and the checks that must report it
BROKEN = {
    "capture_not_stopped": ("      sampling <= 1'b0;\n      finished <= 1'b0;\n", "      finished <= 1'b0;\n",
                            ["stopped", "kept"]),
    # BUSY taken from sampling | ram_write, whose ram_write now holds until the reset's first sym_clk edge
    "busy_from_write_enable": ("    .d     (busy),\n", "    .d     (sampling | ram_write),\n", ["status"]),
}

FAIL_LINE = re.compile(r"FAIL check=(\w+) run=(-?\d+) phase=[\d.]+ word=-?\d+ time=[\d.]+ .+")
RUN_LINE = re.compile(r"RUN run=(\d+) phase=([\d.]+) word=(\d+) width=[\d.]+ landing=(written|kept|other|none) "
                      r"landing_edge_write=([01]) failures=(\d+)")
CHECK_LINE = re.compile(r"CHECK name=(\w+) failures=(\d+)")
RESULT_LINE = re.compile(r"RESULT runs=(\d+) failed_runs=(\d+) failures=(\d+)")


@pytest.fixture(scope="module")
def icarus():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for model in SRAM_MODELS:
        if not model.is_file():
            pytest.fail(f"SRAM model {model} not found (PDK_ROOT)")


def run_bench(folder, capture_text, ram_text):
    """Compiles the bench around the given unit and returns the simulation output."""
    capture = folder / "tcd_capture.sv"
    capture.write_text(capture_text)
    ram = folder / "tcd_capture_ram.sv"
    ram.write_text(ram_text)
    image = folder / "capture_reset.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tcd_capture_reset_tb", "-o", str(image)]

    # The wrapper took the sym_clk reset on a port of its own before its read enable lost it
    if re.search(r"^\s*input\s+logic\s+rst_n\s*,", ram_text, re.M):
        command.append("-DRAM_RESET_PORT")
    sources = [BENCH, capture, ram] + CELLS + SRAM_MODELS
    compiled = subprocess.run(command + [str(path) for path in sources], capture_output=True, text=True,
                              timeout=120)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run(["vvp", "-n", str(image)], cwd=folder, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def parse(output):
    """Returns the result line's fields, the per-check counts, the run lines and the failure lines.

    Every line that starts like a result line must parse, and every run and check must be reported once."""
    results = []
    checks = {}
    runs = []
    failures = []
    for line in output.splitlines():
        if line.startswith("FAIL"):
            found = FAIL_LINE.fullmatch(line)
            assert found, f"unparsed line: {line}"
            failures.append(found.groups())
        elif line.startswith("RUN"):
            found = RUN_LINE.fullmatch(line)
            assert found, f"unparsed line: {line}"
            runs.append(found.groups())
        elif line.startswith("CHECK"):
            found = CHECK_LINE.fullmatch(line)
            assert found, f"unparsed line: {line}"
            name, count = found.groups()
            assert name not in checks, f"check {name} reported twice"
            checks[name] = int(count)
        elif line.startswith("RESULT"):
            found = RESULT_LINE.fullmatch(line)
            assert found, f"unparsed line: {line}"
            results.append(tuple(int(value) for value in found.groups()))
    assert len(results) == 1, "no single RESULT line in the bench output:\n" + output[-3000:]
    run_count, failed_runs, failure_count = results[0]
    assert sorted(checks) == sorted(CHECKS), f"check lines {sorted(checks)}"
    assert sum(checks.values()) == failure_count, "check counts do not add up to the RESULT line"
    assert [(float(run[1]), int(run[2])) for run in runs] == RUNS, f"run lines {runs}"
    assert [int(run[0]) for run in runs] == list(range(len(RUNS))), f"run lines {runs}"
    assert run_count == len(RUNS), f"{run_count} runs"
    assert failed_runs == sum(1 for run in runs if int(run[5]) > 0), "failed runs do not match the run lines"
    return failed_runs, failure_count, checks, runs, failures


def test_mended_unit_keeps_every_word(icarus, tmp_path):
    output = run_bench(tmp_path, CAPTURE.read_text(), CAPTURE_RAM.read_text())
    failed_runs, failure_count, checks, runs, failures = parse(output)
    misses = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert failure_count == 0 and failed_runs == 0 and not failures, "\n".join(misses[:40])
    assert all(run[3] in ("written", "kept") for run in runs)


def test_premend_unit_is_reported(icarus, tmp_path):
    output = run_bench(tmp_path, (PREMEND / "tcd_capture.sv").read_text(),
                       (PREMEND / "tcd_capture_ram.sv").read_text())
    failed_runs, failure_count, checks, runs, failures = parse(output)

    # The pin monitor sees the clear at every phase. Inside a setup or hold window it also spoils word 0.
    assert failed_runs == len(RUNS)
    assert checks["pins"] == len(RUNS)
    assert checks["window"] > 0 and checks["written"] > 0, checks
    assert re.search(r"^FAIL check=written run=\d+ .* word 0 reads x+, expected", output, re.M)


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_unit_is_reported(icarus, tmp_path, name):
    original, broken, expected = BROKEN[name]
    text = CAPTURE.read_text()
    assert text.count(original) == 1, f"{original!r} not found once in the unit"
    output = run_bench(tmp_path, text.replace(original, broken), CAPTURE_RAM.read_text())
    failed_runs, failure_count, checks, runs, failures = parse(output)
    assert failure_count > 0 and failed_runs > 0
    for check in expected:
        assert checks[check] > 0, f"{check} reported nothing: {checks}"
        assert any(failure[0] == check for failure in failures)
