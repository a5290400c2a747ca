# Own layout and clock checks on small cases

import os
import subprocess
import sys

import klayout.db as db

from case_netlists import derive, read, replace, used_spares, write

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(arguments):
    print("running", " ".join(arguments))
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout)
    return result


# The clock cases are the two flops of clock_skew/netlist.v with a slow branch or spare cells added.
CLOCK_BASE = "clock_skew/netlist.v"
CLOCK_ANCHOR = "wire near_clk;"
CLOCK_SPARES = [
    "wire tie_low;",
    "wire spare_out;",
    "wire spare_clk;",
    "wire spare_q;",
    "sg13g2_tielo eco_spare_tie_0_0 (.L_LO(tie_low));",
    "sg13g2_nand2_1 spare_0_nand2_1 (.A(tie_low), .B(tie_low));",
    "sg13g2_buf_1 spare_0_buf_1 (.A(tie_low));",
    "sg13g2_dfrbp_1 spare_0_dfrbp_1 (.CLK(tie_low), .D(tie_low), .RESET_B(tie_low));",
]


def clock_case(tmp_path, name, lines=(), pins=()):
    return derive(tmp_path, name, CLOCK_BASE, CLOCK_ANCHOR, lines, pins)


def clock_tree(netlist, tmp_path, *extra):
    return run(["scripts/check_clock_tree.py", "--netlist", str(netlist), "--top", "clock_balanced_case",
                "--sdc-dir", f"{CASES}/clock_skew", "--mode", "func", "--macro-pins", "0",
                "--scratch", str(tmp_path / "clock_tree"), *map(str, extra)])


def test_clock_tree_fails_on_skew(tmp_path):
    # four delay cells ahead of the second flop
    sources = ["clk", "delay_0", "delay_1", "delay_2"]
    delays = [f"wire delay_{index};" for index in range(4)]
    delays += [f"sg13g2_dlygate4sd3_1 delay_gate_{index} (.A({source}), .X(delay_{index}));"
               for index, source in enumerate(sources)]
    netlist = clock_case(tmp_path, "clock_skew.v", delays, [("second_flop", "CLK", "delay_3")])
    result = clock_tree(netlist, tmp_path)
    assert result.returncode == 1
    assert "FAIL  func slow: skew" in result.stdout
    assert "second_flop/CLK" in result.stdout


def test_clock_tree_passes_balanced_sinks(tmp_path):
    result = clock_tree(os.path.join(CASES, CLOCK_BASE), tmp_path)
    assert result.returncode == 0
    assert "check_clock_tree: 0 failed" in result.stdout


def test_clock_tree_leaves_out_open_spares(tmp_path):
    result = clock_tree(clock_case(tmp_path, "clock_spares_open.v", CLOCK_SPARES), tmp_path)
    assert result.returncode == 0
    assert "3 spare instances left out, 1 of them registers" in result.stdout
    assert "2 registers: 2 on clk, 0 on other clocks, 0 on none" in result.stdout


def test_clock_tree_fails_on_driving_spare(tmp_path):
    pins = [("spare_0_nand2_1", "B", "d[1]"), ("spare_0_nand2_1", "Y", "spare_out"), ("second_flop", "D", "spare_out")]
    result = clock_tree(clock_case(tmp_path, "clock_spare_driving.v", CLOCK_SPARES, pins), tmp_path)
    assert result.returncode == 1
    assert "spare spare_0_nand2_1 pin Y drives spare_out (1 loads) but is not listed as used" in result.stdout
    assert "FAIL  1 faults in the spare cells" in result.stdout


def clock_with_used_spares(tmp_path):
    # A spare buffer clocks the second flop and a spare flop, whose output reaches the second
    # flop through a spare gate.
    pins = [("spare_0_buf_1", "A", "near_clk"), ("spare_0_buf_1", "X", "spare_clk"), ("second_flop", "CLK", "spare_clk")]
    pins += [("spare_0_dfrbp_1", "CLK", "spare_clk"), ("spare_0_dfrbp_1", "D", "d[1]"),
             ("spare_0_dfrbp_1", "RESET_B", "1'b1"), ("spare_0_dfrbp_1", "Q", "spare_q")]
    pins += [("spare_0_nand2_1", "A", "spare_q"), ("spare_0_nand2_1", "B", "d[1]"),
             ("spare_0_nand2_1", "Y", "spare_out"), ("second_flop", "D", "spare_out")]
    return clock_case(tmp_path, "clock_spares_used.v", CLOCK_SPARES, pins)


def test_clock_tree_fails_on_unlisted_spare_beside_listed(tmp_path):
    used = used_spares(tmp_path, "spare_0_buf_1", "spare_0_dfrbp_1")
    result = clock_tree(clock_with_used_spares(tmp_path), tmp_path, "--used-spares", used)
    assert result.returncode == 1
    assert "used spare spare_0_buf_1/X drives spare_clk (2 loads)" in result.stdout
    assert "spare spare_0_nand2_1 pin Y drives spare_out (1 loads) but is not listed as used" in result.stdout
    assert "FAIL  1 faults in the spare cells" in result.stdout


def test_clock_tree_times_listed_spares(tmp_path):
    # the listed spare flop is a sink of the tree, behind the listed spare buffer
    used = used_spares(tmp_path, "spare_0_buf_1", "spare_0_dfrbp_1", "spare_0_nand2_1")
    result = clock_tree(clock_with_used_spares(tmp_path), tmp_path, "--used-spares", used)
    assert result.returncode == 0
    assert "0 spare instances left out, 0 of them registers" in result.stdout
    assert "3 registers: 3 on clk, 0 on other clocks, 0 on none" in result.stdout
    assert "spare_0_dfrbp_1/CLK" in result.stdout
    assert "check_clock_tree: 0 failed" in result.stdout


def test_clock_tree_fails_on_missing_used_spares(tmp_path):
    result = clock_tree(os.path.join(CASES, CLOCK_BASE), tmp_path, "--used-spares", tmp_path / "used_spares.txt")
    assert result.returncode == 1
    assert "used_spares.txt is missing" in result.stdout


def test_clock_tree_fails_without_constraints(tmp_path):
    result = run(["scripts/check_clock_tree.py", "--netlist", f"{CASES}/{CLOCK_BASE}",
                  "--sdc-dir", str(tmp_path), "--mode", "func", "--scratch", str(tmp_path)])
    assert result.returncode == 1
    assert "no constraints" in result.stdout


# The gating variants are gating_ungated.v with spare cells added.
GATING_BASE = "gating_ungated.v"


def gating_case(tmp_path, name, lines, pins=()):
    return derive(tmp_path, name, GATING_BASE, "wire root_restored;", lines, pins)


def clock_gating(netlist, *extra):
    return run(["scripts/check_clock_gating.py", str(netlist), *map(str, extra)])


def test_clock_gating_fails_on_ungated_flops():
    result = clock_gating(f"{CASES}/{GATING_BASE}")
    assert result.returncode == 1
    assert "4 flip-flops, 2 behind 1 clock gates, 2 ungated" in result.stdout
    assert "FAIL 50.0%" in result.stdout


def test_clock_gating_fails_on_unreadable_netlist(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module broken(clk);\n  input clk;\n  sg13g2_buf_1 buffer (.A(clk) .X(\n")
    result = clock_gating(broken)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


GATING_SPARE_FLOP = "sg13g2_dfrbp_1 spare_0_dfrbp_1 (.CLK(1'b0), .D(1'b0), .Q(), .Q_N(), .RESET_B(1'b0));"


def test_clock_gating_leaves_out_spare_flops(tmp_path):
    result = clock_gating(gating_case(tmp_path, "gating_spare.v", [GATING_SPARE_FLOP]))
    assert "1 spare flip-flops (spare_*) left out" in result.stdout
    assert "4 flip-flops, 2 behind 1 clock gates, 2 ungated" in result.stdout


def gating_with_used_spares(tmp_path):
    # every flop behind the gate, one of them a spare flop with a spare inverter on its output
    lines = ["wire spare_q;", "wire spare_inverted;", GATING_SPARE_FLOP,
             "sg13g2_inv_1 spare_0_inv_1 (.A(1'b0), .Y());", "sg13g2_nand2_1 spare_0_nand2_1 (.A(1'b0), .B(1'b0), .Y());"]
    pins = [("u_unit.free_0", "CLK", "gated_clk"), ("u_other.free_1", "CLK", "gated_clk")]
    pins += [("spare_0_dfrbp_1", "CLK", "gated_buffered"), ("spare_0_dfrbp_1", "D", "d[2]"),
             ("spare_0_dfrbp_1", "RESET_B", "1'b1"), ("spare_0_dfrbp_1", "Q", "spare_q")]
    pins += [("spare_0_inv_1", "A", "spare_q"), ("spare_0_inv_1", "Y", "spare_inverted")]
    return gating_case(tmp_path, "gating_spares_used.v", lines, pins)


def test_clock_gating_fails_on_unlisted_spare_beside_listed(tmp_path):
    used = used_spares(tmp_path, "spare_0_dfrbp_1")
    result = clock_gating(gating_with_used_spares(tmp_path), "--used-spares", used)
    assert result.returncode == 1
    assert "used spare spare_0_dfrbp_1 pin Q drives spare_q (1 loads)" in result.stdout
    assert "spare spare_0_inv_1 pin Y drives spare_inverted (0 loads) but is not listed as used" in result.stdout
    assert "FAIL 1 faults in the spare cells" in result.stdout


def test_clock_gating_counts_listed_spare_flops(tmp_path):
    used = used_spares(tmp_path, "spare_0_dfrbp_1", "spare_0_inv_1")
    result = clock_gating(gating_with_used_spares(tmp_path), "--used-spares", used)
    assert result.returncode == 0
    assert "0 spare flip-flops (spare_*) left out" in result.stdout
    assert "5 flip-flops, 5 behind 1 clock gates, 0 ungated" in result.stdout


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


def revision_ties(path, value="0x0102"):
    return run(["scripts/check_revision_ties.py", str(path), "--value", value])


def test_revision_ties_pass_side_by_side():
    result = revision_ties(f"{CASES}/revision_ties_good.def")
    assert result.returncode == 0
    assert "16 of 16 pairs side by side, value 0x0102" in result.stdout


def test_revision_ties_fail_on_pair_apart():
    result = revision_ties(f"{CASES}/revision_ties_apart.def")
    assert result.returncode == 1
    assert "FAIL bit 5: u_drive and u_other are 21.12 um apart, at most 5.0 um" in result.stdout


def test_revision_ties_fail_on_missing_pair():
    result = revision_ties(f"{CASES}/revision_ties_missing.def")
    assert result.returncode == 1
    assert "FAIL bit 12: no tie pair" in result.stdout
    assert "15 of 16 pairs side by side" in result.stdout


# Release 1.3 moves bit 0 from the tielo of its pair to the tiehi beside it.
BIT0_DRIVE = r"( u_core.u_registers.u_revision.g_bit\[0\].g_low.u_drive L_LO )"
BIT0_OTHER = r"( u_core.u_registers.u_revision.g_bit\[0\].g_low.u_other L_HI )"


def bit0_moved(tmp_path, keep_old_net=False):
    text = replace(read("revision_ties_good.def"), f"revision\\[0\\] {BIT0_DRIVE}", f"revision\\[0\\] {BIT0_OTHER}")
    if keep_old_net:
        text = replace(text, "NETS 16 ;\n", f"NETS 17 ;\n    - eco_open_0 {BIT0_DRIVE} + USE SIGNAL ;\n")
    return write(tmp_path, "revision_ties_bit0_moved.def", text)


def test_revision_ties_read_moved_bit(tmp_path):
    result = revision_ties(bit0_moved(tmp_path), "0x0103")
    assert result.returncode == 0
    assert "  0  low    u_other" in result.stdout
    assert "16 of 16 pairs side by side, value 0x0103" in result.stdout


def test_revision_ties_fail_on_old_value_after_move(tmp_path):
    result = revision_ties(bit0_moved(tmp_path), "0x0102")
    assert result.returncode == 1
    assert "FAIL the ties give 0x0103, expected 0x0102" in result.stdout


def test_revision_ties_fail_on_tie_left_connected(tmp_path):
    result = revision_ties(bit0_moved(tmp_path, keep_old_net=True), "0x0103")
    assert result.returncode == 1
    assert "FAIL bit 0: u_core.u_registers.u_revision.g_bit[0].g_low.u_drive is not open, its output is on eco_open_0" \
        in result.stdout
