#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    root = Path.cwd()
    out = Path(args.out)

    # copy the release's sources and apply each patch
    with tempfile.TemporaryDirectory(dir=out.parent if out.parent.exists() else None) as scratch:
        work = Path(scratch) / "src"
        work.mkdir()
        for name in ("rtl", "tb"):
            shutil.copytree(root / name, work / name)
        shutil.copy(root / "design.json", work / "design.json")
        for patch in args.patches:
            print(f"eco sources: applying {patch}")
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-s",
                                     "-d", str(work), "-i", str(root / patch)], capture_output=True, text=True)
            if result.returncode != 0 or list(work.rglob("*.rej")) or list(work.rglob("*.orig")):
                print(result.stdout + result.stderr)
                sys.exit(f"eco sources: FAIL {patch} does not apply")

        # point the design description at the copy
        design = json.loads((work / "design.json").read_text())
        prefix = out.as_posix().rstrip("/") + "/src/"
        design["files"] = [prefix + name for name in design["files"]]
        design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        design["model"] = prefix + design["model"]
        (work / "design.eco.json").write_text(json.dumps(design, indent=2) + "\n")

        # keep unchanged files as they are, so that their dates stay
        changed = 0
        for source in sorted(work.rglob("*")):
            if source.is_dir():
                continue
            relative = source.relative_to(work)
            target = out / ("design.json" if relative.name == "design.eco.json" else Path("src") / relative)
            if target.exists() and filecmp.cmp(source, target, shallow=False):
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)
            changed += 1
        for target in sorted((out / "src").rglob("*")) if (out / "src").exists() else []:
            if target.is_file() and not (work / target.relative_to(out / "src")).exists():
                target.unlink()
                changed += 1
    print(f"eco sources: {out}/src and {out}/design.json, {changed} files written")


if __name__ == "__main__":
    main()
