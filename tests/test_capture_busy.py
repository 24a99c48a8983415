"""Proof that the capture unit's BUSY register equals sampling | ram_write"""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SOURCES = [ROOT / "rtl" / "tcd_sync_cell.sv", ROOT / "rtl" / "tcd_handshake_rx.sv"]
CAPTURE = ROOT / "rtl" / "tcd_capture.sv"
INVARIANT = "  always @* if (sym_rst_n) assert (busy == (sampling | ram_write));\n"

# BUSY cleared on any write cycle, one cycle early at the end of a capture
EARLY_CLEAR = ("end else if (ram_write && !sampling) begin\n        busy <= 1'b0;",
               "end else if (ram_write) begin\n        busy <= 1'b0;")


def prove(text, folder):
    """Runs a one-step induction of the invariant and returns Yosys's exit status and log."""
    body = text[:text.rindex("endmodule")] + INVARIANT + "endmodule\n"
    source = folder / "tcd_capture_check.sv"
    source.write_text(body)
    files = " ".join(str(path) for path in SOURCES + [source])
    script = (f"read_verilog -sv -formal {files}; hierarchy -top tcd_capture; proc; flatten; "
              "async2sync; opt_clean; sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 4 -verify")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def yosys():
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")


def test_busy_register_matches(yosys, tmp_path):
    status, log = prove(CAPTURE.read_text(), tmp_path)
    assert status == 0, log[-2000:]
    assert re.search(r"Induction step proven: SUCCESS", log), log[-2000:]


def test_early_clear_fails(yosys, tmp_path):
    text = CAPTURE.read_text()
    assert EARLY_CLEAR[0] in text
    status, log = prove(text.replace(*EARLY_CLEAR), tmp_path)
    assert status != 0
    assert "proof did fail" in log
