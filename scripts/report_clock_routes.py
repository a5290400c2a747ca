#!/usr/bin/env python3
"""Clock routes against the start layout"""

import argparse
import re
import sys
from pathlib import Path


def stop(text):
    print(f"report_clock_routes: FAIL {text}")
    sys.exit(1)


def clock_nets(path):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        stop(f"no NETS section in {path}")
    nets = {}
    for entry in text[start:end].split(" ;\n"):
        entry = entry.strip()
        if not entry.startswith("- ") or "+ USE CLOCK" not in entry:
            continue
        # DEF escapes brackets and dots in names, and the net lists may not
        name = entry.split()[1].replace("\\", "")
        head = entry.split("+", 1)[0]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        segments = {" ".join(part.split()) for part in re.split(r"\bNEW\b", route.replace("+ ROUTED", "NEW"))
                    if part.strip()}
        nets[name] = (pins, segments)
    if not nets:
        stop(f"no clock net in {path}")
    return nets


def read_names(path):
    if not Path(path).is_file():
        stop(f"net list {path} is missing")
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            stop(f"{path}:{number}: cannot read '{text}'")
        names.append(text.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description="clock nets whose pins or wires differ between two DEF files")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--allowed", help="clock nets that may differ, one a line; any other that differs fails")
    parser.add_argument("--restored", help="clock nets that must have exactly their wires of --reference, "
                        "which may differ from the start layout too")
    parser.add_argument("--reference", help="DEF whose wires the restored nets must have")
    args = parser.parse_args()
    if bool(args.restored) != bool(args.reference):
        stop("--restored and --reference go together")

    # compare each clock net's pins and wire segments
    before = clock_nets(args.start)
    after = clock_nets(args.final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    sinks = sorted(name for name in before if name in after and before[name][0] != after[name][0])
    moved = sorted(name for name in before if name in after and before[name][0] == after[name][0]
                   and before[name][1] != after[name][1])
    print(f"report_clock_routes: {len(before)} clock nets in {args.start}, {len(after)} in {args.final}")
    print(f"report_clock_routes: {len(added)} added, {len(removed)} removed, {len(sinks)} with other pins")
    for name in added:
        print(f"  added: {name}")
    for name in removed:
        print(f"  removed: {name}")
    for name in sinks:
        print(f"  pins changed: {name}")
    print(f"report_clock_routes: {len(moved)} with the same pins and other wires")
    for name in moved:
        old, new = before[name][1], after[name][1]
        print(f"  wires changed: {name}: {len(old - new)} segments gone, {len(new - old)} new")
    if not args.allowed and not args.restored:
        return 0

    # every net that differs must be allowed or restored
    failures = []
    restored = read_names(args.restored) if args.restored else []
    allowed = set(read_names(args.allowed)) if args.allowed else set()
    for name in added + removed + sinks + moved:
        if name not in allowed and name not in restored:
            failures.append(f"{name} differs from {args.start} and is not listed")
    unknown = sorted(name for name in allowed | set(restored) if name not in before and name not in after)
    if unknown:
        print(f"report_clock_routes: note {len(unknown)} listed nets are clock nets of neither layout: "
              + " ".join(unknown[:5]))

    # the restored nets must have exactly the reference wires
    if restored:
        reference = clock_nets(args.reference)
        matched = 0
        for name in restored:
            if name not in reference:
                failures.append(f"{name} is no clock net of {args.reference}")
            elif name not in after:
                failures.append(f"{name} is no clock net of {args.final}")
            elif after[name][1] != reference[name][1]:
                old, new = reference[name][1], after[name][1]
                failures.append(f"{name} lacks {len(old - new)} segments of {args.reference} and has {len(new - old)} others")
            else:
                matched += 1
        print(f"report_clock_routes: {matched} of {len(restored)} restored nets have the wires of {args.reference}")

    for failure in failures:
        print(f"report_clock_routes: FAIL {failure}")
    if failures:
        print(f"report_clock_routes: FAIL {len(failures)} faults in the clock routes")
        return 1
    print("report_clock_routes: PASS every clock net that differs is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
