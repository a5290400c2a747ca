"""Clock route report tests"""

import os
import subprocess
import sys

from case_netlists import write

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


# clock routes of a metal-only change against its plan
ROUTES = [f"{CASES}/clock_routes_start.def", f"{CASES}/clock_routes_final.def"]
REFERENCE = ["--reference", f"{CASES}/clock_routes_reference.def"]


def test_clock_routes_report_every_change():
    result = run(["scripts/report_clock_routes.py", *ROUTES])
    assert result.returncode == 0
    assert "pins changed: clknet_south" in result.stdout
    assert "wires changed: clknet_east: 2 segments gone, 2 new" in result.stdout
    assert "wires changed: clknet_west: 2 segments gone, 2 new" in result.stdout
    assert "west_data" not in result.stdout


def test_clock_routes_fail_on_unplanned_net():
    result = run(["scripts/report_clock_routes.py", *ROUTES, "--allowed", f"{CASES}/clock_routes_allowed.txt",
                  "--restored", f"{CASES}/clock_routes_restored.txt", *REFERENCE])
    assert result.returncode == 1
    assert "1 of 1 restored nets have the wires" in result.stdout
    assert "FAIL clknet_south differs from" in result.stdout
    assert "FAIL 1 faults in the clock routes" in result.stdout


def test_clock_routes_pass_planned_nets(tmp_path):
    allowed = write(tmp_path, "allowed.txt", "clknet_east\nclknet_south\n")
    result = run(["scripts/report_clock_routes.py", *ROUTES, "--allowed", str(allowed),
                  "--restored", f"{CASES}/clock_routes_restored.txt", *REFERENCE])
    assert result.returncode == 0
    assert "PASS every clock net that differs is listed" in result.stdout


def test_clock_routes_fail_on_net_not_restored(tmp_path):
    restored = write(tmp_path, "restored.txt", "clknet_west\nclknet_east\n")
    result = run(["scripts/report_clock_routes.py", *ROUTES, "--allowed", f"{CASES}/clock_routes_allowed.txt",
                  "--restored", str(restored), *REFERENCE])
    assert result.returncode == 1
    assert "FAIL clknet_east lacks 2 segments of" in result.stdout
    assert "1 of 2 restored nets have the wires" in result.stdout


def test_clock_routes_fail_without_allowed_list(tmp_path):
    result = run(["scripts/report_clock_routes.py", *ROUTES, "--allowed", str(tmp_path / "allowed.txt")])
    assert result.returncode == 1
    assert "allowed.txt is missing" in result.stdout
