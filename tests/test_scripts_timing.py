"""The flat timing and flat clock scripts fail on a tile whose clock arrives late, and when they can't run."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scripts"
DESIGN = ["--top-netlist", str(CASES / "late_clock_top.v"), "--tile-netlist", str(CASES / "tiny_tile.v"),
          "--top-spef", str(CASES / "tiny_tcd_top.spef"), "--tile-spef", str(CASES / "tiny_tcd_tile.spef")]


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script)] + DESIGN + list(arguments)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def flat(tmp_path, *arguments):
    return run("flat_timing.py", "--tile-lib", str(CASES / "tiny_tile.lib"), "--modes", "func", "--corners", "fast",
               "--out", str(tmp_path), *arguments)


def test_hop_into_late_tile_fails_hold(tmp_path):
    code, output = flat(tmp_path, "--sdc", str(CASES / "tiny_top.sdc"))
    assert code == 1, output
    assert re.search(r"FAIL func fast adc hop hold: 2 paths, worst -0\.6\d\d ns at u_tile0/adc_out\[\d\],u_tile1/adc_in\[\d\], "
                     r"2 negative", output)
    assert "PASS func fast adc hop hold: 2 of 2 hops timed flat" in output
    listing = (tmp_path / "boundary_func_fast.tsv").read_text().splitlines()
    assert len([line for line in listing if line.startswith("adc hop\t")]) == 4


def test_listing_outside_repository(tmp_path):
    assert not tmp_path.is_relative_to(ROOT)
    code, output = flat(tmp_path, "--sdc", str(CASES / "tiny_top.sdc"))
    assert code == 1, output
    listing = tmp_path / "boundary_func_fast.tsv"
    assert f"note func fast: every boundary path is listed in {listing}" in output
    assert re.fullmatch(r"FAIL flat_timing: \d+ items missed", output.splitlines()[-1]), output


def test_session_that_stops_fails(tmp_path):
    code, output = flat(tmp_path, "--sdc", str(CASES / "broken.sdc"))
    assert code == 1
    assert "FAIL flat_timing: 2 sessions did not run" in output


def test_flat_session_takes_the_views_reference(tmp_path):
    code, output = flat(tmp_path, "--sdc", str(CASES / "tiny_top_mean.sdc"))
    assert "ran func_fast_model" in output and "ran func_fast_flat" in output, output
    found = re.search(r"note func fast: sym_clk port budgets count from (\S+) in both sessions", output)
    assert found, output
    pinned = (tmp_path / "func_fast_flat.sdc").read_text()
    assert "at_mean_arrival" not in pinned.split("proc pinned_arrival")[1]
    assert f"[pinned_arrival sym_clk {{{found[1]}}}]" in pinned


def test_unpinned_mean_arrival_fails(tmp_path):
    code, output = flat(tmp_path, "--sdc", str(CASES / "tiny_top_mean_hidden.sdc"))
    assert code == 1
    assert "ERROR func_fast_flat: " in output and "calls at_mean_arrival for no clock" in output, output
    assert "FAIL flat_timing: 1 sessions did not run (func_fast_flat)" in output


def test_missing_parasitics_fail(tmp_path):
    code, output = flat(tmp_path, "--sdc", str(CASES / "tiny_top.sdc"), "--top-spef", str(tmp_path / "none.spef"))
    assert code == 1
    assert output.startswith("ERROR flat_timing: missing ")


def test_late_tile_clock_fails_skew(tmp_path):
    code, output = run("clock_flat.py", "--sdc", str(CASES / "tiny_top.sdc"), "--corners", "fast", "--out", str(tmp_path))
    assert code == 1, output
    assert "PASS fast sym_clk insertion: 0.7" in output
    assert "FAIL fast sym_clk skew: 0.7" in output
    assert "FAIL fast: no register on apb_clk" in output
    assert "FAIL fast ADC hop u_tile0 to u_tile1: 2 register pairs, capture minus launch +0.7" in output


def test_late_apb_register_fails_skew(tmp_path):
    code, output = run("clock_flat.py", "--top-netlist", str(CASES / "late_apb_top.v"),
                       "--sdc", str(CASES / "tiny_top_apb.sdc"), "--corners", "fast", "--out", str(tmp_path))
    assert code == 1, output
    assert re.search(r"PASS fast apb_clk insertion: 0\.7\d\d ns at apb_1, limit 4\.6 ns", output), output
    assert re.search(r"FAIL fast apb_clk skew: 0\.7\d\d ns over 2 registers, 0\.000 ns at apb_0", output), output
    assert "no register on" not in output


def test_clock_session_that_stops_fails(tmp_path):
    code, output = run("clock_flat.py", "--sdc", str(CASES / "broken.sdc"), "--corners", "fast", "--out", str(tmp_path))
    assert code == 1
    assert "ERROR fast" in output
