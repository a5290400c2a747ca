# Signal layer check on small cases

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_signal_layers.py"


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_topmetal_wire_fails():
    result = run(ROOT / "tests" / "cases" / "signal_layers_topmetal.def")
    print(result.stdout)
    assert result.returncode == 1
    assert "net high uses TopMetal1" in result.stdout
    assert "net low" not in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "absent.def")
    assert result.returncode != 0


def test_no_nets_section_fails(tmp_path):
    empty = tmp_path / "empty.def"
    empty.write_text("VERSION 5.8 ;\nDESIGN empty ;\nEND DESIGN\n")
    result = run(empty)
    assert result.returncode != 0
