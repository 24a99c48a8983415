"""The hand-off collection writes its manifest and fails on missing views, changed views and plain supply pins."""

import csv
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"


def run(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff.py")] + [str(item) for item in arguments],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def final_stage(tmp_path, model):
    final = tmp_path / "build" / "tcd_tile" / "final"
    final.mkdir(parents=True)
    (final / "tcd_tile.odb").write_bytes(b"database")
    (final / "tcd_tile.v").write_text("module tcd_tile; endmodule\n")
    (final / "tcd_tile.func.sdc").write_text("source /opt/signoff/sdc.tcl\ncreate_clock -period 8 sym_clk\n")
    shutil.copyfile(CASES / model, final / "tcd_tile_slow.lib")
    return final


def collect(tmp_path, final):
    out = tmp_path / "handoff"
    copies = [f"tcd_tile/{name}={final / name}" for name in ("tcd_tile.v", "tcd_tile.func.sdc", "tcd_tile_slow.lib")]
    return out, run("collect", "--out", out, "--repository", ROOT, "--copy", *copies,
                    "--note", "tcd_tile/tcd_tile.v=without fillers")


def test_supplied_views_pass(tmp_path):
    final = final_stage(tmp_path, "supplied.lib")
    out, (code, output) = collect(tmp_path, final)
    assert code == 0, output
    with open(out / "manifest.csv", newline="") as handle:
        rows = {row["file"]: row for row in csv.DictReader(handle)}
    assert rows["tcd_tile/tcd_tile_slow.lib"]["view"] == "Liberty, slow corner"
    assert rows["tcd_tile/tcd_tile_slow.lib"]["stage"] == "final"
    assert rows["tcd_tile/tcd_tile_slow.lib"]["database"] == str(final / "tcd_tile.odb")
    assert rows["tcd_tile/tcd_tile.func.sdc"]["note"] == "sources /opt/signoff/sdc.tcl"
    assert rows["tcd_tile/tcd_tile.v"]["note"] == "without fillers"
    code, output = run("check", out / "manifest.csv")
    assert code == 0, output
    assert "PASS handoff: 3 views, 0 problems" in output


def test_plain_supply_pins_fail(tmp_path):
    final = final_stage(tmp_path, "plain_supplies.lib")
    out, (code, output) = collect(tmp_path, final)
    assert code == 0, output
    code, output = run("check", out / "manifest.csv")
    assert code == 1
    assert ("FAIL tcd_tile/tcd_tile_slow.lib: no pg_pin group for VDD and VSS: VDD and VSS written as plain pins"
            in output)


def test_changed_view_fails(tmp_path):
    final = final_stage(tmp_path, "supplied.lib")
    out, (code, output) = collect(tmp_path, final)
    assert code == 0, output
    (out / "tcd_tile" / "tcd_tile.v").write_text("module tcd_tile(a); endmodule\n")
    code, output = run("check", out / "manifest.csv")
    assert code == 1
    assert "FAIL tcd_tile/tcd_tile.v: differs from the manifest" in output


def test_missing_view_fails(tmp_path):
    final = final_stage(tmp_path, "supplied.lib")
    (final / "tcd_tile.v").unlink()
    out, (code, output) = collect(tmp_path, final)
    assert code == 1
    assert output.startswith("ERROR handoff: tcd_tile/tcd_tile.v:")
    assert not (out / "manifest.csv").exists()
