# Newburgh-RFP own simulation checks on bad inputs

import re
import subprocess
import sys
from pathlib import Path

import pytest

from case_netlists import cut_from, derive, read, replace, used_spares, write

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=240)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


# reset check
def test_reset_finds_unknown_output(tmp_path):
    # take the reset and idle values off out_valid
    formatter = (ROOT / "rtl" / "rfp_formatter.sv").read_text()
    formatter = replace(formatter, "      out_valid <= 1'b0;\n      out_first <= 1'b0;\n    end else if (record_valid)",
                        "      out_first <= 1'b0;\n    end else if (record_valid)")
    formatter = replace(formatter, "    end else begin\n      out_data <= '0;\n      out_valid <= 1'b0;\n",
                        "    end else begin\n      out_data <= '0;\n")
    path = write(tmp_path, "rfp_formatter.sv", formatter)
    code, output = run_check("reset_xcheck.py", "--replace", f"rtl/rfp_formatter.sv={path}", "--work", tmp_path)
    assert code == 1
    assert "MISS out_valid is x" in output


def test_reset_needs_its_minimum_length(tmp_path):
    interface = tmp_path / "interface.rst"
    interface.write_text("Resets\n------\n\nNo table here.\n")
    code, output = run_check("reset_xcheck.py", "--interface", interface, "--work", tmp_path)
    assert code == 1
    assert "no minimum length of rst_n" in output


# scan flush
# The variants are the four chains of scan_flush_small.v with a fault or spare cells added.
SCAN_BASE = "scan_flush_small.v"
SCAN_ANCHOR = "wire [11:0] stage;"
SPARES = [
    "wire spare_tie;",
    "wire spare_out;",
    "wire spare_enable;",
    "sg13g2_tielo eco_spare_tie_0_0 (.L_LO(spare_tie));",
    "sg13g2_nand2_1 spare_0_nand2_1 (.A(spare_tie), .B(spare_tie));",
    "sg13g2_inv_1 spare_0_inv_1 (.A(spare_tie));",
    "sg13g2_buf_1 spare_0_buf_1 (.A(spare_tie));",
    "sg13g2_dfrbp_1 spare_0_dfrbp_1 (.CLK(spare_tie), .D(spare_tie), .RESET_B(spare_tie));",
]
ENABLE_CELLS = [
    "wire enable_buffered;",
    "wire enable_inverted;",
    "wire enable_restored;",
    "wire enable_gated;",
    "wire enable_tied;",
    "wire enable_odd;",
    "sg13g2_buf_4 u_enable_buffer (.A(scan_en), .X(enable_buffered));",
    "sg13g2_inv_1 u_enable_inverter_0 (.A(enable_buffered), .Y(enable_inverted));",
    "sg13g2_inv_1 u_enable_inverter_1 (.A(enable_inverted), .Y(enable_restored));",
    "sg13g2_and2_1 u_enable_gate (.A(enable_buffered), .B(test_mode), .X(enable_gated));",
    "sg13g2_tiehi u_enable_tie (.L_HI(enable_tied));",
    "sg13g2_inv_1 u_enable_inverter_2 (.A(enable_restored), .Y(enable_odd));",
]


def scan_case(tmp_path, name, lines=(), pins=()):
    return derive(tmp_path, name, SCAN_BASE, SCAN_ANCHOR, lines, pins)


def broken_chain(tmp_path):
    # chain 2 skips its first flop
    return scan_case(tmp_path, "scan_flush_broken.v", pins=[("u_chain2.stage1", "SCD", "in_data[2]")])


def gated_enable(tmp_path):
    # three flops take SCE through a gate, a tie and three inverters
    pins = [(f"u_chain1.stage{stage}", "SCE", "enable_buffered") for stage in range(3)]
    pins += [("u_chain2.stage1", "SCE", "enable_gated"), ("u_chain2.stage2", "SCE", "enable_tied")]
    pins += [("u_chain3.stage0", "SCE", "enable_restored"), ("u_chain3.stage1", "SCE", "enable_restored")]
    pins += [("u_chain3.stage2", "SCE", "enable_odd")]
    return scan_case(tmp_path, "scan_flush_gated_enable.v", ENABLE_CELLS, pins)


def spare_driving(tmp_path):
    # spare inverter on the D pin of a scan flop
    pins = [("spare_0_inv_1", "Y", "spare_out"), ("u_chain2.stage1", "D", "spare_out")]
    return scan_case(tmp_path, "scan_flush_spare_driving.v", SPARES, pins)


def scan_with_used_spares(tmp_path):
    # the spare inverter of spare_driving, and a spare buffer carrying SCE to chain 1
    pins = [("spare_0_inv_1", "Y", "spare_out"), ("u_chain2.stage1", "D", "spare_out")]
    pins += [("spare_0_buf_1", "A", "scan_en"), ("spare_0_buf_1", "X", "spare_enable")]
    pins += [(f"u_chain1.stage{stage}", "SCE", "spare_enable") for stage in range(3)]
    return scan_case(tmp_path, "scan_flush_spares_used.v", SPARES, pins)


def scan(tmp_path, netlist, *extra, chains="scan_flush_small_chains.txt"):
    return run_check("scan_flush.py", "--chains", CASES / chains, "--netlist", netlist, "--macros", 0,
                     "--work", tmp_path, *extra)


def test_scan_flushes_small_chains(tmp_path):
    code, output = scan(tmp_path, CASES / SCAN_BASE)
    assert code == 0
    assert "12 scan flops traced to the scan_en port through buffers alone" in output
    assert "PASS 4 chains flushed" in output


def test_scan_finds_gated_enable(tmp_path):
    code, output = scan(tmp_path, gated_enable(tmp_path))
    assert code == 1
    assert "SCE of u_chain2.stage1 comes through sg13g2_and2_1 u_enable_gate" in output
    assert "SCE of u_chain2.stage2 is tied off by sg13g2_tiehi" in output
    assert "SCE of u_chain3.stage2 sees 3 inverters" in output
    assert "3 of 12 scan flops" in output
    assert "shifting" not in output


def test_scan_finds_broken_chain(tmp_path):
    code, output = scan(tmp_path, broken_chain(tmp_path))
    assert code == 1
    assert "chain 2: FAIL" in output
    assert "a delay of 2" in output


def test_scan_finds_wrong_length(tmp_path):
    code, output = scan(tmp_path, CASES / SCAN_BASE, chains="scan_flush_short_chains.txt")
    assert code == 1
    assert "the chains hold 11" in output


def test_scan_leaves_out_open_spares(tmp_path):
    netlist = scan_case(tmp_path, "scan_flush_spares_open.v", SPARES)
    code, output = scan(tmp_path, netlist, "--trace-only")
    assert code == 0
    assert "4 spare instances left out" in output
    assert "PASS scan enable tree" in output


def test_scan_finds_driving_spare(tmp_path):
    code, output = scan(tmp_path, spare_driving(tmp_path))
    assert code == 1
    assert "FAIL spare spare_0_inv_1 pin Y drives spare_out (1 loads) but is not listed as used" in output
    assert "shifting" not in output


def test_scan_finds_unlisted_spare_beside_listed(tmp_path):
    used = used_spares(tmp_path, "spare_0_buf_1")
    code, output = scan(tmp_path, scan_with_used_spares(tmp_path), "--used-spares", used)
    assert code == 1
    assert "used spare spare_0_buf_1 pin X drives spare_enable (3 loads)" in output
    assert "FAIL spare spare_0_inv_1 pin Y drives spare_out (1 loads) but is not listed as used" in output
    assert "FAIL spare spare_0_buf_1" not in output
    assert "FAIL 1 faults in the spare cells" in output
    assert "shifting" not in output


def test_scan_flushes_through_listed_spares(tmp_path):
    # The listed buffer stays in the netlist, so chain 1 traces its scan enable through it.
    used = used_spares(tmp_path, "spare_0_buf_1", "spare_0_inv_1")
    code, output = scan(tmp_path, scan_with_used_spares(tmp_path), "--used-spares", used)
    assert code == 0
    assert "2 spare instances left out" in output
    assert "12 scan flops traced to the scan_en port through buffers alone, deepest 1 cells" in output
    assert "PASS 4 chains flushed" in output


def test_scan_finds_wrong_used_spares(tmp_path):
    used = used_spares(tmp_path, "spare_0_buf_1", "spare_0_inv_1", "spare_0_nand2_1", "spare_7_xor2_1")
    code, output = scan(tmp_path, scan_with_used_spares(tmp_path), "--used-spares", used, "--trace-only")
    assert code == 1
    assert "FAIL used spare spare_0_nand2_1 drives no net" in output
    assert "FAIL used spare spare_7_xor2_1 is not in the design" in output


def test_scan_fails_without_used_spares_list(tmp_path):
    code, output = scan(tmp_path, CASES / SCAN_BASE, "--used-spares", tmp_path / "used_spares.txt", "--trace-only")
    assert code == 1
    assert "used_spares.txt is missing" in output


def test_scan_fails_without_chains(tmp_path):
    code, output = run_check("scan_flush.py", "--build", tmp_path, "--work", tmp_path / "work")
    assert code == 1
    assert "no scan chains yet" in output


# power ratios
def test_power_finds_busy_idle(tmp_path):
    # toggle flop behind a clock buffer, on the chip ports of the scan case
    netlist = write(tmp_path, "power_ratios_small.v", cut_from(read(SCAN_BASE), SCAN_ANCHOR, [
        "wire clock_leaf;",
        "wire toggle;",
        "wire toggle_next;",
        "",
        "sg13g2_buf_1 u_clock_buffer (.A(clk), .X(clock_leaf));",
        "sg13g2_dfrbpq_1 u_toggle (.CLK(clock_leaf), .D(toggle_next), .Q(toggle), .RESET_B(rst_n));",
        "sg13g2_inv_1 u_toggle_inverter (.A(toggle), .Y(toggle_next));",
        "",
        "assign out_clk = clock_leaf;",
        "assign out_valid = toggle;",
        "",
    ]))
    code, output = run_check("power_ratios.py", "--netlist", netlist, "--macros", 0,
                             "--activity", CASES / "power_ratios_idle_busy", "--work", tmp_path)
    assert code == 1
    assert re.search(r"idle +idle.vcd( +[\d.]+){5} +1\.000 +0\.15  FAIL", output)


def test_power_fails_without_netlist(tmp_path):
    code, output = run_check("power_ratios.py", "--netlist", tmp_path / "missing.v",
                             "--activity", CASES / "power_ratios_idle_busy", "--work", tmp_path)
    assert code == 1
    assert "missing.v is missing" in output


@pytest.mark.parametrize("script", ["reset_xcheck.py", "scan_flush.py", "power_ratios.py", "check_revision_ties.py"])
def test_scripts_have_help(script):
    code, output = run_check(script, "--help")
    assert code == 0
    assert "usage" in output
