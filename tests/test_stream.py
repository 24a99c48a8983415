"""flow/lib/stream.py fails when a cell of the DEF keeps an empty layout."""

import os
import subprocess
import sys

STREAM = os.path.join(os.path.dirname(__file__), "..", "flow", "lib", "stream.py")

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
- u_inv sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
"""


def run_stream(tmp_path, cells):
    def_file = tmp_path / "probe.def"
    def_file.write_text(DEF)
    return subprocess.run([sys.executable, STREAM, "--def", str(def_file), "--top", "probe",
                           "--gds", str(tmp_path / "probe.gds"), "--cells", *cells],
                          capture_output=True, text=True)


def test_cell_left_as_abstract_fails(tmp_path):
    # A library without the inverter leaves its abstract, which the reader empties
    import klayout.db as db
    library = db.Layout()
    library.create_cell("other_cell")
    path = str(tmp_path / "library.gds")
    library.write(path)
    result = run_stream(tmp_path, [path])
    assert result.returncode == 1
    assert "cell sg13g2_inv_1 is empty" in result.stdout
    assert "is empty in its library" not in result.stdout


def test_cell_empty_in_its_library_is_noted(tmp_path):
    # The SRAM's GDS has empty bit-kit cells of its own: such a cell is noted,
    # not failed. The probe has no wiring, so the via count still fails it.
    import klayout.db as db
    library = db.Layout()
    library.create_cell("sg13g2_inv_1")
    path = str(tmp_path / "library.gds")
    library.write(path)
    result = run_stream(tmp_path, [path])
    assert "note: cell sg13g2_inv_1 is empty in its library" in result.stdout
    assert "ERROR cell sg13g2_inv_1 is empty" not in result.stdout
    assert "ERROR the DEF places 0 vias and the GDS 0" in result.stdout
