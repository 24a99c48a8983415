"""Reset sweep of the configuration crossing unit (tb/tcd_config_cdc_sweep_tb.sv) on Icarus"""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "tcd_config_cdc_sweep_tb.sv"
UNIT = ROOT / "rtl" / "tcd_config_cdc.sv"
CELLS = [ROOT / "rtl" / name for name in ("tcd_handshake_rx.sv", "tcd_sync_cell.sv", "tcd_reset_sync.sv")]

# Must match the bench's sweep grid
PHASES = 8
OFFSETS = 84
WIDTHS = {"apb": 2, "sym": 5}
CHECKS = ["mixed", "defaults", "reverted", "old_after_reset", "not_cleared", "reloaded", "missed_load",
          "spurious_load", "monotone", "failed", "sym_down", "early_clear", "follow", "setup", "range"]

# Broken copies of the unit: the text replaced, the resets swept and the check that must report it
BROKEN = {
    "taps_from_shadow": ("live_taps <= hold_taps;", "live_taps <= shadow_taps;", "apb", "mixed"),
    "detector_armed_low": (".SEEN_HIGH (1'b1)", ".SEEN_HIGH (1'b0)", "sym", "reloaded"),
    "raw_request": ("if (req_rise) begin", "if (req) begin", "sym", "reloaded"),
    "failed_not_set": ("failed <= 1'b1;", "failed <= 1'b0;", "sym", "failed"),
}


@pytest.fixture(scope="module")
def icarus():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")


def run_sweep(folder, unit_text, arguments):
    """Compiles the bench with the given unit and returns the simulation output."""
    unit = folder / "tcd_config_cdc.sv"
    unit.write_text(unit_text)
    image = folder / "sweep.vvp"
    sources = [str(BENCH), str(unit)] + [str(path) for path in CELLS]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image)] + sources,
                              capture_output=True, text=True, timeout=120)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run(["vvp", "-n", str(image)] + arguments, cwd=folder,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def parse(output):
    """Returns the result line's fields, the per-check failure counts and the group lines."""
    found = re.search(r"^RESULT runs=(\d+) failed_runs=(\d+) failures=(\d+)$", output, re.M)
    assert found, "no RESULT line in the bench output:\n" + output[-3000:]
    runs, failed_runs, failures = (int(value) for value in found.groups())
    checks = {name: int(count) for name, count in re.findall(r"^CHECK name=(\w+) failures=(\d+)$", output, re.M)}
    assert sorted(checks) == sorted(CHECKS), f"check lines {sorted(checks)}"
    groups = re.findall(r"^GROUP kind=(\w+) phase=([\d.]+) width=([\d.]+) runs=(\d+) failures=(\d+)", output, re.M)
    return runs, failed_runs, failures, checks, groups


def test_real_unit_passes_every_offset(icarus, tmp_path):
    output = run_sweep(tmp_path, UNIT.read_text(), [])
    runs, failed_runs, failures, checks, groups = parse(output)
    misses = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert failures == 0 and failed_runs == 0, "\n".join(misses[:40])

    expected = PHASES * OFFSETS * sum(WIDTHS.values())
    assert runs == expected
    assert len(groups) == PHASES * sum(WIDTHS.values())
    for kind, count in WIDTHS.items():
        assert sum(1 for group in groups if group[0] == kind) == PHASES * count
    assert all(int(group[3]) == OFFSETS for group in groups)

    # Both outcomes of an APB reset and the late load after a short sym_rst_n pulse are reached
    assert re.search(r"^GROUP kind=apb .* old=[1-9]\d* new=[1-9]", output, re.M)
    assert re.search(r"^GROUP kind=sym .* late_loads=[1-9]", output, re.M)


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_unit_is_reported(icarus, tmp_path, name):
    original, broken, kinds, check = BROKEN[name]
    text = UNIT.read_text()
    assert text.count(original) == 1, f"{original!r} not found once in the unit"
    output = run_sweep(tmp_path, text.replace(original, broken), [f"+kinds={kinds}", "+phases=2"])
    runs, failed_runs, failures, checks, groups = parse(output)
    assert runs == 2 * OFFSETS * WIDTHS[kinds]
    assert failures > 0 and failed_runs > 0
    assert checks[check] > 0, f"{check} reported nothing: {checks}"
    assert re.search(rf"^FAIL check={check} ", output, re.M)
