#!/usr/bin/env python3
"""Clock routes against the start layout"""

import argparse
import re
import sys
from pathlib import Path


def clock_nets(path):
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"report_clock_routes: FAIL no NETS section in {path}")
    nets = {}
    for entry in text[start:end].split(" ;\n"):
        entry = entry.strip()
        if not entry.startswith("- ") or "+ USE CLOCK" not in entry:
            continue
        name = entry.split()[1]
        head = entry.split("+", 1)[0]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        segments = {" ".join(part.split()) for part in re.split(r"\bNEW\b", route.replace("+ ROUTED", "NEW"))
                    if part.strip()}
        nets[name] = (pins, segments)
    if not nets:
        sys.exit(f"report_clock_routes: FAIL no clock net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    args = parser.parse_args()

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
    for name in sinks:
        print(f"  pins changed: {name}")
    print(f"report_clock_routes: {len(moved)} with the same pins and other wires")
    for name in moved:
        old, new = before[name][1], after[name][1]
        print(f"  wires changed: {name}: {len(old - new)} segments gone, {len(new - old)} new")


if __name__ == "__main__":
    main()
