"""The floorplan check passes a good input and fails on a pin, a layer, a starting utilization or an SRAM off the plan."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "--level", "tcd_tile"]
SNIPPET = str(ROOT / "tests" / "cases" / "tile_pin_wrong_side.def")
PLACED = str(ROOT / "tests" / "cases" / "scripts" / "tile_no_hold.def")


def run(*arguments):
    result = subprocess.run(CHECK + list(arguments), cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_layers_as_planned():
    code, output = run("--def", SNIPPET, "--only", "layers")
    assert code == 0, output
    assert "PASS routing_layers" in output


def test_signal_layer_above_plan_fails():
    code, output = run("--def", SNIPPET, "--settings", str(ROOT / "tests" / "cases" / "tile_setup_wrong_layer.tcl"),
                       "--only", "layers")
    assert code == 1
    assert "FAIL routing_layers: flow routes signals on Metal2-Metal5, plan up to Metal4" in output


def test_pin_on_wrong_side_fails():
    code, output = run("--def", SNIPPET, "--only", "pins")
    assert code == 1
    assert "FAIL pin_sides: 2 pins checked; wrong: adc_in[0] on east, planned west" in output


def test_starting_utilization_at_plan_passes():
    code, output = run("--def", PLACED, "--start-def", str(ROOT / "tests" / "cases" / "tile_floorplan_start.def"),
                       "--only", "utilization")
    assert code == 0, output
    assert "PASS start_utilization: 0.541 of the core less macros and halos at the floorplan, " \
        "specification 0.54, accepted 0.53 to 0.55" in output
    assert "note utilization: 0.549" in output


def test_sparse_floorplan_fails():
    code, output = run("--def", PLACED, "--start-def", str(ROOT / "tests" / "cases" / "tile_floorplan_sparse.def"),
                       "--only", "utilization")
    assert code == 1
    assert "FAIL start_utilization: 0.520 of the core less macros and halos" in output


def test_utilization_without_floorplan_database_fails():
    code, output = run("--def", PLACED, "--only", "utilization")
    assert code == 1
    assert "FAIL start_utilization: no floorplan database given (--start-odb)" in output


def run_top(case):
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "--level", "tcd_top",
               "--def", str(ROOT / "tests" / "cases" / f"top_sram_{case}.def"),
               "--lef", str(ROOT / "tests" / "cases" / "top_tile_block.lef"), "--only", "macros"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.stdout


def test_sram_in_the_middle_of_the_band_facing_its_tile_passes():
    assert "PASS sram u_ram0: orientation R0, pins on the south edge, above u_tile0, 69.65 um of band below it " \
        "and 69.65 um above" in run_top("above")


def test_sram_facing_away_from_its_tile_fails():
    assert "FAIL sram u_ram0: orientation MX, pins on the north edge" in run_top("mirrored")


def test_sram_off_the_middle_of_the_band_fails():
    assert "FAIL sram u_ram0: orientation R0, pins on the south edge, above u_tile0, 10.00 um of band below it " \
        "and 129.30 um above" in run_top("low")
