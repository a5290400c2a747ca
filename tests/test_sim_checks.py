# Newburgh-RFP own simulation checks on bad inputs

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=240)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


# reset check
def test_reset_finds_unknown_output(tmp_path):
    code, output = run_check("reset_xcheck.py", "--replace",
                             "rtl/rfp_formatter.sv=tests/cases/reset_xcheck_formatter.sv", "--work", tmp_path)
    assert code == 1
    assert "MISS out_valid is x" in output


def test_reset_needs_its_minimum_length(tmp_path):
    interface = tmp_path / "interface.rst"
    interface.write_text("Resets\n------\n\nNo table here.\n")
    code, output = run_check("reset_xcheck.py", "--interface", interface, "--work", tmp_path)
    assert code == 1
    assert "no minimum length of rst_n" in output


# scan flush
def scan(tmp_path, chains, netlist):
    return run_check("scan_flush.py", "--chains", CASES / chains, "--netlist", CASES / netlist, "--macros", 0,
                     "--work", tmp_path)


def test_scan_flushes_small_chains(tmp_path):
    code, output = scan(tmp_path, "scan_flush_small_chains.txt", "scan_flush_small.v")
    assert code == 0
    assert "12 scan flops traced to the scan_en port through buffers alone" in output
    assert "PASS 4 chains flushed" in output


def test_scan_finds_gated_enable(tmp_path):
    code, output = scan(tmp_path, "scan_flush_small_chains.txt", "scan_flush_gated_enable.v")
    assert code == 1
    assert "SCE of u_chain2.stage1 comes through sg13g2_and2_1 u_enable_gate" in output
    assert "SCE of u_chain2.stage2 is tied off by sg13g2_tiehi" in output
    assert "SCE of u_chain3.stage2 sees 3 inverters" in output
    assert "3 of 12 scan flops" in output
    assert "shifting" not in output


def test_scan_finds_broken_chain(tmp_path):
    code, output = scan(tmp_path, "scan_flush_small_chains.txt", "scan_flush_broken.v")
    assert code == 1
    assert "chain 2: FAIL" in output
    assert "a delay of 2" in output


def test_scan_finds_wrong_length(tmp_path):
    code, output = scan(tmp_path, "scan_flush_short_chains.txt", "scan_flush_small.v")
    assert code == 1
    assert "the chains hold 11" in output


def test_scan_leaves_out_open_spares(tmp_path):
    code, output = run_check("scan_flush.py", "--chains", CASES / "scan_flush_small_chains.txt",
                             "--netlist", CASES / "scan_flush_spares_open.v", "--macros", 0, "--work", tmp_path,
                             "--trace-only")
    assert code == 0
    assert "3 spare instances left out" in output
    assert "PASS scan enable tree" in output


def test_scan_finds_driving_spare(tmp_path):
    code, output = scan(tmp_path, "scan_flush_small_chains.txt", "scan_flush_spare_driving.v")
    assert code == 1
    assert "FAIL spare spare_inv_0 pin Y drives spare_out (1 loads)" in output
    assert "shifting" not in output


def test_scan_fails_without_chains(tmp_path):
    code, output = run_check("scan_flush.py", "--build", tmp_path, "--work", tmp_path / "work")
    assert code == 1
    assert "no scan chains yet" in output


# power ratios
def test_power_finds_busy_idle(tmp_path):
    code, output = run_check("power_ratios.py", "--netlist", CASES / "power_ratios_small.v", "--macros", 0,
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
