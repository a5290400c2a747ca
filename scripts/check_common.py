# Shared helpers of the check scripts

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
