"""The log check fails on an unmatched constraint and on a port without a delay."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_unmatched_constraint_and_missing_delay_fail():
    log = ROOT / "tests" / "cases" / "global_unmatched.log"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_logs.py"), str(log)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "a constraint matches nothing: [WARNING STA-0366] port 'in_dat[*]' not found." in result.stdout
    assert "ports without a delay: enable" in result.stdout
