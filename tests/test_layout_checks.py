# Own layout and clock checks on small cases

import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(arguments):
    print("running", " ".join(arguments))
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout)
    return result


def clock_tree(top, tmp_path):
    return run(["scripts/check_clock_tree.py", "--netlist", f"{CASES}/clock_skew/netlist.v", "--top", top,
                "--sdc-dir", f"{CASES}/clock_skew", "--mode", "func", "--macro-pins", "0",
                "--scratch", str(tmp_path)])


def test_clock_tree_fails_on_skew(tmp_path):
    result = clock_tree("clock_skew_case", tmp_path)
    assert result.returncode == 1
    assert "FAIL  func slow: skew" in result.stdout
    assert "far_flop/CLK" in result.stdout


def test_clock_tree_passes_balanced_sinks(tmp_path):
    result = clock_tree("clock_balanced_case", tmp_path)
    assert result.returncode == 0
    assert "check_clock_tree: 0 failed" in result.stdout


def spare_clock_tree(top, tmp_path):
    return run(["scripts/check_clock_tree.py", "--netlist", f"{CASES}/clock_spares.v", "--top", top,
                "--sdc-dir", f"{CASES}/clock_skew", "--mode", "func", "--macro-pins", "0",
                "--scratch", str(tmp_path)])


def test_clock_tree_leaves_out_open_spares(tmp_path):
    result = spare_clock_tree("clock_spares_open", tmp_path)
    assert result.returncode == 0
    assert "2 spare instances left out, 1 of them registers" in result.stdout
    assert "2 registers: 2 on clk, 0 on other clocks, 0 on none" in result.stdout


def test_clock_tree_fails_on_driving_spare(tmp_path):
    result = spare_clock_tree("clock_spare_driving", tmp_path)
    assert result.returncode == 1
    assert "spare_nand2_0/Y drives spare_out (1 loads)" in result.stdout
    assert "FAIL  1 spare output pins connected to a net" in result.stdout


def test_clock_tree_fails_without_constraints(tmp_path):
    result = run(["scripts/check_clock_tree.py", "--netlist", f"{CASES}/clock_skew/netlist.v",
                  "--sdc-dir", str(tmp_path), "--mode", "func", "--scratch", str(tmp_path)])
    assert result.returncode == 1
    assert "no constraints" in result.stdout


def test_clock_gating_fails_on_ungated_flops():
    result = run(["scripts/check_clock_gating.py", f"{CASES}/gating_ungated.v"])
    assert result.returncode == 1
    assert "4 flip-flops, 2 behind 1 clock gates, 2 ungated" in result.stdout
    assert "FAIL 50.0%" in result.stdout


def test_clock_gating_fails_on_unreadable_netlist(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module broken(clk);\n  input clk;\n  sg13g2_buf_1 buffer (.A(clk) .X(\n")
    result = run(["scripts/check_clock_gating.py", str(broken)])
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_topmetal2_fails_on_close_straps():
    result = run(["scripts/check_topmetal2.py", f"{CASES}/topmetal2_close.def"])
    assert result.returncode == 1
    assert "gap 3.000 um at (80.00, 26.50)" in result.stdout


def test_topmetal2_passes_straps_apart():
    result = run(["scripts/check_topmetal2.py", f"{CASES}/topmetal2_apart.def"])
    assert result.returncode == 0
    assert "0 gaps under 5.0 um of 1 checked pairs" in result.stdout


def test_topmetal2_reads_gds(tmp_path):
    # draw a wide strap with a narrow line 4 um beside it over 60 um, and a short pair
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_gds")
    layer = layout.layer(134, 0)
    for box in [(0, 0, 200, 10), (0, 14, 60, 17), (150, 14, 190, 17)]:
        top.shapes(layer).insert(db.DBox(*box))
    path = tmp_path / "topmetal2.gds"
    layout.write(str(path))
    result = run(["scripts/check_topmetal2.py", str(path)])
    assert result.returncode == 1
    assert "FAIL 1 gaps under 5.0 um" in result.stdout


def test_topmetal2_fails_without_layer(tmp_path):
    layout = db.Layout()
    top = layout.create_cell("empty")
    top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 1000, 1000))
    path = tmp_path / "empty.gds"
    layout.write(str(path))
    result = run(["scripts/check_topmetal2.py", str(path)])
    assert result.returncode == 1
    assert "no TopMetal2" in result.stdout


def revision_ties(case):
    return run(["scripts/check_revision_ties.py", f"{CASES}/{case}", "--value", "0x0102"])


def test_revision_ties_pass_side_by_side():
    result = revision_ties("revision_ties_good.def")
    assert result.returncode == 0
    assert "16 of 16 pairs side by side, value 0x0102" in result.stdout


def test_revision_ties_fail_on_pair_apart():
    result = revision_ties("revision_ties_apart.def")
    assert result.returncode == 1
    assert "FAIL bit 5: u_drive and u_other are 21.12 um apart, at most 5.0 um" in result.stdout


def test_revision_ties_fail_on_missing_pair():
    result = revision_ties("revision_ties_missing.def")
    assert result.returncode == 1
    assert "FAIL bit 12: no tie pair" in result.stdout
    assert "15 of 16 pairs side by side" in result.stdout


def test_clock_gating_leaves_out_spare_flops():
    result = run(["scripts/check_clock_gating.py", f"{CASES}/gating_spare.v"])
    assert "1 spare flip-flops (spare_*) left out" in result.stdout
    assert "4 flip-flops, 2 behind 1 clock gates, 2 ungated" in result.stdout
