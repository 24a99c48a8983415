"""The pin, pin-order and hold-area scripts pass good inputs and fail bad ones."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scripts"
sys.path.insert(0, str(ROOT / "scripts"))


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script)] + list(arguments),
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_aligned_tile_pins_pass():
    code, output = run("check_pins.py", "--lef", str(CASES / "tile_aligned.lef"))
    assert code == 0, output
    assert "PASS adc_in/adc_out: 2 of 2 bits at identical offsets on one layer" in output


def test_shifted_and_relayered_pins_fail():
    code, output = run("check_pins.py", "--lef", str(CASES / "tile_misaligned.lef"))
    assert code == 1
    assert "adc_in[1] at y 27.720 to 28.220, adc_out[1] at y 28.140 to 28.640" in output
    assert "scan_in[0] on Metal3, scan_out[0] on Metal4" in output


def test_missing_lef_fails(tmp_path):
    code, output = run("check_pins.py", "--lef", str(tmp_path / "none.lef"))
    assert code == 1
    assert output.startswith("ERROR check_pins:")


def test_pin_order_by_edge(tmp_path):
    code, output = run("pin_order.py", "--lef", str(CASES / "top_edges.lef"), "--macro", "tcd_top", "--out", str(tmp_path),
                       "--expect", r"west=adc_in\[,apb_", r"east=adc_out\[")
    assert code == 0, output
    west = (tmp_path / "tcd_top.west.txt").read_text().splitlines()
    assert west[0].startswith("# tcd_top pins on the west edge, ordered by y")
    assert [line.split()[0] for line in west[4:]] == ["sym_rst_n", "adc_in[0]", "adc_in[1]", "apb_clk", "apb_psel"]
    assert west[4].split() == ["sym_rst_n", "sym_rst_n", "-", "input", "Metal3", "0.200", "8.650"]
    assert (tmp_path / "tcd_top.east.txt").read_text().splitlines()[-1].split() == \
        ["adc_out[1]", "adc_out", "1", "output", "Metal3", "199.800", "27.970"]


def test_pin_order_bus_first(tmp_path):
    code, output = run("pin_order.py", "--lef", str(CASES / "top_edges.lef"), "--macro", "tcd_top", "--out", str(tmp_path),
                       "--first", r"west=adc_in\[")
    assert code == 0, output
    west = (tmp_path / "tcd_top.west.txt").read_text().splitlines()
    assert [line.split()[0] for line in west[4:]] == ["adc_in[0]", "adc_in[1]", "sym_rst_n", "apb_clk", "apb_psel"]


def test_pin_order_missing_first_bus_fails(tmp_path):
    code, output = run("pin_order.py", "--lef", str(CASES / "top_edges.lef"), "--macro", "tcd_top", "--out", str(tmp_path),
                       "--first", r"west=scan_in\[")
    assert code == 1
    assert "FAIL no pin on the west edge matches scan_in\\[" in output


def test_pin_off_its_edge_fails(tmp_path):
    code, output = run("pin_order.py", "--lef", str(CASES / "top_adc_out_north.lef"), "--macro", "tcd_top",
                       "--out", str(tmp_path), "--expect", r"east=adc_out\[")
    assert code == 1
    assert "FAIL 1 pins matching adc_out\\[ are not on the east edge, first adc_out[1]" in output


START = str(ROOT / "tests" / "cases" / "tile_floorplan_start.def")
SPARSE = str(ROOT / "tests" / "cases" / "tile_floorplan_sparse.def")


def test_hold_heavy_tile_fails():
    code, output = run("check_hold_area.py", "--level", "tcd_tile", "--def", str(CASES / "tile_hold_heavy.def"),
                       "--start-def", START)
    assert code == 1
    assert "FAIL hold buffers: 6 cells, 98 um2, 40.00% of 245 um2 in 9 cells" in output
    assert "PASS start utilization: 54.07%" in output
    assert "note utilization: 54.88%" in output


def test_tile_without_hold_buffers_passes():
    code, output = run("check_hold_area.py", "--level", "tcd_tile", "--def", str(CASES / "tile_no_hold.def"),
                       "--start-def", START)
    assert code == 0, output
    assert "PASS hold buffers: 0 cells" in output
    assert "PASS start utilization: 54.07% of 446 um2 at the floorplan" in output


def test_sparse_floorplan_fails_hold_area():
    code, output = run("check_hold_area.py", "--level", "tcd_tile", "--def", str(CASES / "tile_no_hold.def"),
                       "--start-def", SPARSE)
    assert code == 1
    assert "PASS hold buffers: 0 cells" in output
    assert "FAIL start utilization: 52.03%" in output
    assert "specification 54%, accepted 53% to 55%" in output


def test_missing_database_fails(tmp_path):
    code, output = run("check_hold_area.py", "--level", "tcd_top", "--odb", str(tmp_path / "none.odb"),
                       "--start-odb", str(tmp_path / "none.odb"))
    assert code == 1
    assert "ERROR check_hold_area:" in output


def test_missing_floorplan_database_fails(tmp_path):
    code, output = run("check_hold_area.py", "--level", "tcd_tile", "--def", str(CASES / "tile_no_hold.def"),
                       "--start-odb", str(tmp_path / "none.odb"))
    assert code == 1
    assert f"ERROR check_hold_area: {tmp_path / 'none.odb'} does not exist" in output


def test_overlapping_halos_count_once():
    from check_hold_area import union_area
    assert union_area([(0, 0, 10, 10), (5, 0, 15, 10), (20, 20, 30, 25)]) == 150 + 50


ANTENNA = ROOT / "tests" / "cases" / "antenna"


def test_gate_without_junction_fails_strict_antenna(tmp_path):
    code, output = run("strict_antenna.py", "--gds", str(ANTENNA / "no_diode.gds"), "--top", "antenna_case",
                       "--out", str(tmp_path), "--threads", "1")
    assert code == 1, output
    assert "gate at (0.500, 0.250) um: from Metal1, cumulative ratio 923.1" in output
    assert "FAIL strict antenna: 1 gates, 7 markers in 7 of 31 rules" in output


def test_junction_on_metal1_passes_strict_antenna(tmp_path):
    code, output = run("strict_antenna.py", "--gds", str(ANTENNA / "diode_m1.gds"), "--top", "antenna_case",
                       "--out", str(tmp_path), "--threads", "1")
    assert code == 0, output
    assert "PASS strict antenna: no marker in 31 rules" in output


def test_junction_joined_on_metal2_fails_strict_antenna(tmp_path):
    # The kit's own deck passes this layout, since it reads the finished net
    code, output = run("strict_antenna.py", "--gds", str(ANTENNA / "diode_m2.gds"), "--top", "antenna_case",
                       "--out", str(tmp_path), "--threads", "1")
    assert code == 1, output
    assert "gate at (0.500, 0.250) um: from Metal1, cumulative ratio 923.1" in output


def test_strict_antenna_without_layout_fails(tmp_path):
    code, output = run("strict_antenna.py", "--gds", str(tmp_path / "none.gds"), "--top", "antenna_case",
                       "--out", str(tmp_path))
    assert code == 1
    assert output.startswith("ERROR strict_antenna:")


def test_strict_antenna_with_an_unknown_deck_fails(tmp_path):
    deck = tmp_path / "decks"
    deck.mkdir()
    (deck / "antenna.drc").write_text("# a deck without the places that the check edits\n")
    code, output = run("strict_antenna.py", "--gds", str(ANTENNA / "no_diode.gds"), "--top", "antenna_case",
                       "--out", str(tmp_path / "out"), "--deck-dir", str(deck))
    assert code == 1
    assert "ERROR strict_antenna: the kit's deck has 0 places for the edit" in output
