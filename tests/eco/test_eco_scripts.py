"""ECO script tests"""

import os
import subprocess
import sys

from case_netlists import cut_from, read, write

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_cones_find_only_the_changed_function(tmp_path):
    # The same function mapped to other gates is not a change; a new function is.
    new = write(tmp_path, "new.v", cut_from(read("eco_cones/old.v"), "wire n0;", [
        "wire m0;",
        "wire m1;",
        "wire m2;",
        "sg13g2_and2_1 _20_ (.A(b), .B(a), .X(m0));",
        "sg13g2_dfrbpq_1 \\u_unit.same$_DFF_PP_  (.CLK(clk), .D(m0), .Q(q0), .RESET_B(1'h1));",
        "sg13g2_or2_1 _21_ (.A(a), .B(c), .X(m1));",
        "sg13g2_buf_1 _22_ (.A(m1), .X(m2));",
        "sg13g2_dfrbpq_1 \\u_unit.changed$_DFF_PP_  (.CLK(clk), .D(m2), .Q(q1), .RESET_B(1'h1));",
    ]))
    result = run(["flow/scripts/eco_cones.py", "--old", f"{CASES}/eco_cones/old.v", "--new", str(new),
                  "--liberty", LIBERTY, "--out", str(tmp_path / "cones.json"), "--tcl", str(tmp_path / "cones.tcl")])
    assert result.returncode == 0
    assert "1 endpoints changed or new" in result.stdout
    assert "changed  u_unit.changed$_DFF_PP_/D" in result.stdout
    assert "u_unit.same" not in result.stdout
    assert "1 buffers left out" in result.stdout
    assert "{sg13g2_or2_1}" in (tmp_path / "cones.tcl").read_text()


def test_frozen_table_fails_when_stale(tmp_path):
    swept = tmp_path / "swept.txt"
    swept.write_text("_100_\n_101_\n")
    cells = tmp_path / "new_cells.txt"
    cells.write_text("u_core.u_unit.flag$_DFF_PP_\neco_gate_0\nspare_0_nand2_1\n")
    table = tmp_path / "frozen.toml"
    written = run(["flow/scripts/eco_frozen.py", "--swept", str(swept), "--new-cells", str(cells), "--out", str(table)])
    assert written.returncode == 0
    assert '"u_core.u_unit.flag$_DFF_PP_",' in table.read_text()
    assert run(["flow/scripts/eco_frozen.py", "--check", "--swept", str(swept), "--new-cells", str(cells),
                "--out", str(table)]).returncode == 0
    swept.write_text("_100_\n_102_\n")
    stale = run(["flow/scripts/eco_frozen.py", "--check", "--swept", str(swept), "--new-cells", str(cells),
                 "--out", str(table)])
    assert stale.returncode != 0
    assert "does not list this run's 2 removed cells" in stale.stderr
