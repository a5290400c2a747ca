# Pad order check on a hand-written order

import importlib.util
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "pad_order_swapped.txt")
SCRIPT = os.path.join(ROOT, "scripts", "pad_table.py")


def load_pad_table():
    spec = importlib.util.spec_from_file_location("pad_table", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_pad_table_fails_on_swapped_pads():
    print("running pad_table.py on", CASE)
    result = subprocess.run([sys.executable, SCRIPT, "--order", CASE], cwd=ROOT, capture_output=True, text=True,
                            timeout=60)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL west position 7: in_clk, the pad-ring script has in_valid" in result.stdout
    assert "FAIL west position 8: in_valid, the pad-ring script has in_clk" in result.stdout
    assert result.stdout.count("FAIL") == 2


def test_pad_table_passes_once_swapped_back():
    pad_table = load_pad_table()
    order, die_side, core = pad_table.read_order_file(CASE)
    west = order["west"]
    west[6], west[7] = west[7], west[6]
    expected = pad_table.script_order(os.path.join(ROOT, "flow", "scripts", "pad_ring.tcl"), die_side, core)
    print("west side after the swap back:", " ".join(west))
    assert pad_table.compare(order, expected) == []
