# GDS layer comparison on small layouts

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_gds_layers.py"
CHANGED = "8,10,19"


def write_layout(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("newburgh_chip")
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 500, 300))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 0)))
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(str(path))
    return path


START = [((10, 0), (0, 0, 200, 5000)), ((134, 0), (0, 0, 10000, 10000)), ((134, 22), (20000, 0, 25000, 5000))]


def run(start, final):
    command = [sys.executable, str(SCRIPT), str(start), str(final), "--changed", CHANGED]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def test_changed_metal_passes(tmp_path):
    start = write_layout(tmp_path / "start.gds", START)
    final = write_layout(tmp_path / "final.gds", START[1:] + [((10, 0), (400, 0, 600, 5000))])
    result = run(start, final)
    assert result.returncode == 0
    assert "10/0: 2 differing shapes, a changed layer" in result.stdout


def test_other_fill_fails(tmp_path):
    start = write_layout(tmp_path / "start.gds", START)
    final = write_layout(tmp_path / "final.gds", START[:2] + [((134, 22), (20000, 0, 25000, 6000))])
    result = run(start, final)
    assert result.returncode == 1
    assert "134/22: 1 differing shapes" in result.stdout
    assert "FAIL 1 layers that the change leaves alone differ" in result.stdout


def test_missing_layout_fails(tmp_path):
    start = write_layout(tmp_path / "start.gds", START)
    result = run(start, tmp_path / "missing.gds")
    assert result.returncode == 1
    assert "FAIL cannot read" in result.stdout
