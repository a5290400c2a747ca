# Newburgh-RFP package tables against their formulas

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "rfp_pkg.sv"


def package_constant(name):
    match = re.search(rf"localparam int {name} = (\d+);", PACKAGE.read_text())
    assert match, f"no {name} in {PACKAGE}"
    return int(match.group(1))


def expected_tables():
    reads = package_constant("MAX_READS")
    size = 2 ** (package_constant("COUNT_BITS") + 1)
    return {
        "reciprocal": [0 if n < 2 or n > reads else (131072 + n) // (2 * n) for n in range(size)],
        "denominator": [0 if m < 1 or m > reads else m * (m * m - 1) // 6 for m in range(size)],
        "correction": [0 if n < 2 or n >= reads else (512 * (n + 1) + n - 1) // (2 * (n - 1))
                       for n in range(size // 2)],
        "polynomial": [n * n + n + 1 for n in range(size // 2)],
    }


def dump_module(tables):
    lines = ["module table_dump;", "  import rfp_pkg::*;", "  initial begin"]
    for name, values in tables.items():
        width = 7 if name in ("reciprocal", "denominator") else 6
        lines.append(f"    for (int i = 0; i < {len(values)}; i++)")
        lines.append(f'      $display("{name} %0d %0d", i, {name}_entry({width}\'(i)));')
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines)


def test_tables_match_formulas(tmp_path):
    tables = expected_tables()
    dump = tmp_path / "table_dump.sv"
    dump.write_text(dump_module(tables))

    # read every entry back through Icarus
    image = tmp_path / "table_dump.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), str(PACKAGE), str(dump)], check=True)
    output = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, check=True).stdout
    read = {}
    for name, index, value in re.findall(r"^(\w+) (\d+) (\d+)$", output, re.MULTILINE):
        read.setdefault(name, []).append(int(value))

    # compare with the formulas
    for name, values in tables.items():
        print(f"{name}: {len(read.get(name, []))} entries read, {len(values)} expected")
        assert read.get(name) == values, f"{name} table differs from its formula"
