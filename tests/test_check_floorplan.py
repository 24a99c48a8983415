"""The floorplan check passes a good input and fails on a pin or a layer off the plan."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "--level", "tcd_tile"]
SNIPPET = str(ROOT / "tests" / "cases" / "tile_pin_wrong_side.def")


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
