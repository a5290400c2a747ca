# Newburgh-RFP simultaneous switching check on bad inputs

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_sso(tmp_path, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "sso" / "run_sso.py"), "--build", str(tmp_path),
               *map(str, arguments)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


# The 30 mA cell lifts the quiet low output to about 0.83 V at the fast corner.
def test_quiet_low_fails_with_30mA_pads(tmp_path):
    code, output = run_sso(tmp_path, "--cases", "chip", "--corners", "fast", "--quiet-low-limit", 0.8,
                           "--pad-rtl", CASES / "sso_pad_output_30mA.sv")
    assert code == 1
    assert "chip case uses sg13g2_IOPadOut30mA" in output
    assert "chip fast: quiet low output" in output
    assert "sso quiet low: FAIL in 1 of 1 runs" in output


def test_quiet_low_needs_an_output_cell(tmp_path):
    wrapper = tmp_path / "pad.sv"
    wrapper.write_text("module rfp_pad_output (input logic from_core, output wire pad);\n"
                       "  assign pad = from_core;\nendmodule\n")
    code, output = run_sso(tmp_path, "--cases", "chip", "--corners", "fast", "--quiet-low-limit", 0.8,
                           "--pad-rtl", wrapper)
    assert code == 1
    assert "expected one output cell, found none" in output


def test_sso_has_help(tmp_path):
    code, output = run_sso(tmp_path, "--help")
    assert code == 0
    assert "--quiet-low-limit" in output
