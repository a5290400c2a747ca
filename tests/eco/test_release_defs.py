# Release DEF checksums on small cases

import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_release_defs.py"
CASES = ROOT / "tests" / "cases" / "release_defs"


def run(*arguments):
    command = [sys.executable, str(SCRIPT)] + [str(argument) for argument in arguments]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def released_sums(tmp_path):
    sums = tmp_path / "release_defs.sha256"
    result = run("--write", sums, "--run", "r000", f"1.1={CASES / 'released.def'}")
    assert result.returncode == 0
    return sums


def test_write_names_script_and_run(tmp_path):
    lines = released_sums(tmp_path).read_text().splitlines()
    assert "scripts/check_release_defs.py" in lines[0]
    assert "run r000" in lines[0]
    assert lines[-1].startswith("1.1  ")


def test_same_def_passes(tmp_path):
    result = run("--check", released_sums(tmp_path), f"1.1={CASES / 'released.def'}")
    assert result.returncode == 0
    assert "the DEFs of releases 1.1 are unchanged" in result.stdout


def test_changed_def_fails(tmp_path):
    sums = released_sums(tmp_path)
    released = sums.read_text().splitlines()[-1].split()[1]
    result = run("--check", sums, f"1.1={CASES / 'rerouted.def'}")
    assert result.returncode == 1
    failure = [line for line in result.stdout.splitlines() if "FAIL  release 1.1" in line]
    assert len(failure) == 1
    assert released in failure[0]
    assert hashlib.sha256((CASES / "rerouted.def").read_bytes()).hexdigest() in failure[0]


def test_missing_def_fails(tmp_path):
    result = run("--check", released_sums(tmp_path), f"1.1={tmp_path / 'absent.def'}")
    assert result.returncode == 1
    assert "absent.def is missing" in result.stdout


def test_missing_checksum_file_fails(tmp_path):
    result = run("--check", tmp_path / "absent.sha256", f"1.1={CASES / 'released.def'}")
    assert result.returncode == 1
    assert "absent.sha256 is missing" in result.stdout


def test_release_without_def_fails(tmp_path):
    sums = released_sums(tmp_path)
    sums.write_text(sums.read_text() + "1.2  " + "0" * 64 + "\n")
    result = run("--check", sums, f"1.1={CASES / 'released.def'}")
    assert result.returncode == 1
    assert "release 1.2: no DEF given to check" in result.stdout


def test_unparsed_line_fails(tmp_path):
    sums = released_sums(tmp_path)
    sums.write_text(sums.read_text() + "1.2 not-a-checksum\n")
    result = run("--check", sums, f"1.1={CASES / 'released.def'}")
    assert result.returncode == 1
    assert "is not 'RELEASE SHA256'" in result.stdout


def test_committed_file_lists_both_releases():
    lines = (ROOT / "signoff" / "release_defs.sha256").read_text().splitlines()
    assert "run r020" in lines[0]
    releases = [line.split()[0] for line in lines if line and not line.startswith("#")]
    assert releases == ["1.1", "1.2"]
