# Shared helpers of the check scripts

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def progress(name):
    def say(message):
        print(f"{name}: {message}", flush=True)
    return say


def run(command, log_path, cwd=ROOT):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        tail = Path(log_path).read_text().splitlines()[-15:]
        # Name the tool without its folder, because some callers pass a full path.
        raise CheckError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log_path}:\n" + "\n".join(tail))
    return Path(log_path).read_text()


def run_check(check, options, say):
    try:
        return check(options)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1


def read_used_spares(path):
    # An absent list means that no spare is used, but a list that is named must exist.
    if path is None:
        return []
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"used-spares list {path} is missing")
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not re.fullmatch(r"spare_\w+", text):
            raise CheckError(f"{path}:{number}: '{text}' is not the name of a spare cell")
        if text not in names:
            names.append(text)
    return names


def spare_faults(spares, driving, used):
    # The spares are the names of the spare cells in the design, and driving holds (cell, pin,
    # net, loads) for every spare output on a net.
    faults = []
    connected = {name for name, _, _, _ in driving}
    for name, pin, net, loads in driving:
        if name not in used:
            faults.append(f"spare {name} pin {pin} drives {net} ({loads} loads) but is not listed as used")
    for name in used:
        if name not in spares:
            faults.append(f"used spare {name} is not in the design")
        elif name not in connected:
            faults.append(f"used spare {name} drives no net")
    return faults
