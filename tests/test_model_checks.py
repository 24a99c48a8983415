"""flow/lib/model_checks.py turns a model's check values into tables over the input's slew."""

import os
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(__file__)
SCRIPT = os.path.join(HERE, "..", "flow", "lib", "model_checks.py")
CASES = os.path.join(HERE, "cases", "model_checks")


def adjust(tmp_path, slacks=None, extra=()):
    lib = tmp_path / "block_slow.lib"
    if not lib.exists():
        shutil.copy(os.path.join(CASES, "block_slow.lib"), lib)
    if slacks is None:
        slacks = os.path.join(CASES, "slacks.csv")
    result = subprocess.run([sys.executable, SCRIPT, "adjust", str(lib), "--slacks", str(slacks),
                             "--slews", "0.1", "1.0", "--reset", "rst_n=8.0",
                             "--written", str(tmp_path / "written.lib"), "--report", str(tmp_path / "report.csv"),
                             *extra], capture_output=True, text=True)
    return result, lib


def values(text, pin, kind, group):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {kind};"):]
    block = block[block.index(f"{group}("):]
    return [float(value) for value in block.split('values("', 1)[1].split('"', 1)[0].split(",")]


def test_tables(tmp_path):
    result, lib = adjust(tmp_path)
    assert result.returncode == 0, result.stderr
    text = lib.read_text()
    assert values(text, "data_in[0]", "setup_rising", "rise_constraint") == pytest.approx([0.19679, 0.59679])
    assert values(text, "data_in[0]", "setup_rising", "fall_constraint") == pytest.approx([0.10431, 0.50431])
    assert values(text, "data_in[0]", "hold_rising", "rise_constraint") == pytest.approx([0.22993, 0.02993])
    assert values(text, "data_in[0]", "hold_rising", "fall_constraint") == pytest.approx([0.35035, 0.15035])
    assert values(text, "rst_n", "setup_rising", "rise_constraint") == pytest.approx([0.4, 0.7])
    assert values(text, "data_out", "rising_edge", "cell_rise") == pytest.approx([1.1, 1.2])
    assert "(scalar)" not in text
    assert text.index("lu_table_template(model_check_slew)") < text.index("lu_table_template(template_1)")
    assert 'index_1("0.10000, 1.00000");' in text
    assert (tmp_path / "written.lib").read_text() == open(os.path.join(CASES, "block_slow.lib")).read()
    assert "setup_rising at 1.0 ns: 3 values" in result.stdout


def test_liberty_reader_takes_the_tables(tmp_path):
    result, lib = adjust(tmp_path)
    assert result.returncode == 0, result.stderr
    script = tmp_path / "read.tcl"
    script.write_text(f"read_liberty {lib}\nputs [get_full_name [get_lib_cells block_slow/block]]\n")
    read = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    assert read.returncode == 0
    assert "block_slow/block" in read.stdout
    assert "Error" not in read.stdout + read.stderr


def test_missing_slack_fails(tmp_path):
    rows = open(os.path.join(CASES, "slacks.csv")).read().splitlines()
    slacks = tmp_path / "slacks.csv"
    slacks.write_text("\n".join(row for row in rows if row != "hold,1.0,data_in[0],clk,fall,0.500") + "\n")
    result, lib = adjust(tmp_path, slacks)
    assert result.returncode == 1
    assert "no slack measured for hold 1.0 data_in[0] clk fall" in result.stderr
    assert lib.read_text() == open(os.path.join(CASES, "block_slow.lib")).read()


def test_untimed_arc_fails(tmp_path):
    text = open(os.path.join(CASES, "slacks.csv")).read().replace("reset,1.0,rst_n,clk,rise,7.300", "reset,1.0,rst_n,clk,rise,none")
    slacks = tmp_path / "slacks.csv"
    slacks.write_text(text)
    result, _ = adjust(tmp_path, slacks)
    assert result.returncode == 1
    assert "no timed path for reset 1.0 rst_n clk rise" in result.stderr


def test_second_pass_fails(tmp_path):
    first, _ = adjust(tmp_path)
    assert first.returncode == 0
    second, _ = adjust(tmp_path)
    assert second.returncode == 1
    assert "already has model_check_slew" in second.stderr


def test_reset_with_hold_arc_fails(tmp_path):
    text = open(os.path.join(CASES, "block_slow.lib")).read().replace(
        "timing_type : setup_rising;\n        rise_constraint(scalar) {\n          values(\"-1.45387\");",
        "timing_type : hold_rising;\n        rise_constraint(scalar) {\n          values(\"-1.45387\");")
    (tmp_path / "block_slow.lib").write_text(text)
    result, _ = adjust(tmp_path)
    assert result.returncode == 1
    assert "rst_n: reset input with a hold_rising arc" in result.stderr


def test_arcs():
    result = subprocess.run([sys.executable, SCRIPT, "arcs", os.path.join(CASES, "block_slow.lib")],
                            capture_output=True, text=True)
    assert result.returncode == 0
    assert result.stdout.splitlines() == [
        "rst_n clk setup_rising rise",
        "data_in[0] clk hold_rising rise", "data_in[0] clk hold_rising fall",
        "data_in[0] clk setup_rising rise", "data_in[0] clk setup_rising fall"]


def test_repeated_slack_fails(tmp_path):
    rows = open(os.path.join(CASES, "slacks.csv")).read().splitlines()
    slacks = tmp_path / "slacks.csv"
    slacks.write_text("\n".join(rows + [rows[1]]) + "\n")
    result, _ = adjust(tmp_path, slacks)
    assert result.returncode == 1
    assert "appears twice" in result.stderr
