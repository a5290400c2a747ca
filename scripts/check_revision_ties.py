#!/usr/bin/env python3
# Layout revision tie pairs

import argparse
import os
import re
import sys

BITS = 16
MAX_DISTANCE_UM = 5.0
TIES = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
OTHER = {"high": "low", "low": "high"}
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                       "sg13g2_stdcell.lef")

# The hierarchy may be joined by dots or slashes, and DEF escapes brackets and dots with backslashes.
NAME = re.compile(r"u_core[./]u_registers[./]u_revision[./]g_bit\[(\d+)\][./]g_(high|low)[./]u_(drive|other)")


def say(message):
    print(f"check_revision_ties: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    for cell, _ in TIES.values():
        if cell not in sizes:
            stop(f"{path} gives no size of {cell}")
    return sizes


def statements(handle, skip=()):
    # yield each statement of a section up to its END line, without the lines that start with a skipped word
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                yield " ".join(text)
            return
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped and not stripped.startswith(skip):
            text.append(stripped)
    raise ValueError("section without an END line")


def read_def(path):
    units = None
    ties = {}
    nets = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])

            # keep the revision components with their places
            elif fields[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in statements(handle):
                    parts = statement.split()
                    name = parts[1].replace("\\", "")
                    match = NAME.fullmatch(name)
                    if not match:
                        continue
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    key = (int(match.group(1)), match.group(2), match.group(3))
                    if key in ties:
                        stop(f"{name} appears twice in {path}")
                    ties[key] = {"name": name, "cell": parts[2], "place": None}
                    if place:
                        ties[key]["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))

            # keep the connections of every net that touches a revision tie
            elif fields[0] == "NETS":
                sections.add("NETS")
                for statement in statements(handle, skip=("+", "NEW")):
                    head = re.split(r"\s[+;]", statement, maxsplit=1)[0]
                    connections = [(instance.replace("\\", ""), pin)
                                   for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    if any(NAME.fullmatch(instance) for instance, _ in connections):
                        nets[head.split()[1].replace("\\", "")] = connections
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            stop(f"{path} has no {section} section")
    if units is None:
        stop(f"{path} has no UNITS DISTANCE MICRONS line")
    return units, ties, nets


def centre(tie, sizes, units):
    x, y, orient = tie["place"]
    width, height = sizes[tie["cell"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2, y


def main():
    parser = argparse.ArgumentParser(description="layout revision tie pairs of the final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", default=KIT_LEF, help="LEF with the tie cell sizes")
    parser.add_argument("--value", help="revision value that the bits must give, for example 0x0102")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.lef):
        if not os.path.isfile(path):
            stop(f"{path} is missing")

    # read the layout
    sizes = read_sizes(arguments.lef)
    say(f"reading {arguments.def_file}")
    try:
        units, ties, nets = read_def(arguments.def_file)
    except ValueError as error:
        stop(f"{arguments.def_file}: {error}")
    say(f"{len(ties)} revision tie cells, {len(nets)} nets on them")
    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = (net, len(connections) - 1)

    # judge each bit
    failures = [f"{tie['name']} has bit {bit}, outside 0 to {BITS - 1}" for (bit, _, _), tie in ties.items() if bit >= BITS]
    value = 0
    pairs = 0
    print(f"{'bit':>3}  {'value':5}  {'drive x, y (um)':>20}  {'other x, y (um)':>20}  {'apart (um)':>10}  net")
    for bit in range(BITS):
        levels = [level for level in TIES if (bit, level, "drive") in ties or (bit, level, "other") in ties]
        if len(levels) != 1:
            failures.append(f"bit {bit}: {'no tie pair' if not levels else 'both a g_high and a g_low pair'}")
            print(f"{bit:>3}  {'-':5}  {'missing':>20}")
            continue
        level = levels[0]
        drive = ties.get((bit, level, "drive"))
        other = ties.get((bit, level, "other"))
        problems = []
        if drive is None:
            problems.append("no u_drive")
        elif drive["cell"] != TIES[level][0]:
            problems.append(f"u_drive is a {drive['cell']}, not a {TIES[level][0]}")
        if other is None:
            problems.append("no u_other")
        elif other["cell"] != TIES[OTHER[level]][0]:
            problems.append(f"u_other is a {other['cell']}, not a {TIES[OTHER[level]][0]}")
        for role, tie in (("u_drive", drive), ("u_other", other)):
            if tie is not None and tie["place"] is None:
                problems.append(f"{role} is not placed")
        if problems:
            failures += [f"bit {bit}: {problem}" for problem in problems]
            print(f"{bit:>3}  {level:5}  {', '.join(problems)}")
            continue

        # the drive must reach a load, and the other cell none
        net, loads = pin_nets.get((drive["name"], TIES[level][1]), (None, 0))
        if net is None or loads == 0:
            failures.append(f"bit {bit}: {drive['name']} drives no load")
        elif not net.endswith(f"revision[{bit}]"):
            failures.append(f"bit {bit}: {drive['name']} drives {net}, not revision[{bit}]")
        _, other_loads = pin_nets.get((other["name"], TIES[OTHER[level]][1]), (None, 0))
        if other_loads:
            failures.append(f"bit {bit}: {other['name']} drives {other_loads} loads")

        # the pair must share a row and lie close
        drive_x, drive_y, drive_row = centre(drive, sizes, units)
        other_x, other_y, other_row = centre(other, sizes, units)
        apart = ((drive_x - other_x) ** 2 + (drive_y - other_y) ** 2) ** 0.5
        if drive_row != other_row:
            failures.append(f"bit {bit}: u_drive and u_other lie on different rows ({drive_y:.2f} and {other_y:.2f} um)")
        elif apart > MAX_DISTANCE_UM:
            failures.append(f"bit {bit}: u_drive and u_other are {apart:.2f} um apart, at most {MAX_DISTANCE_UM} um")
        else:
            pairs += 1
        value |= (level == "high") << bit
        print(f"{bit:>3}  {level:5}  {drive_x:9.2f}, {drive_y:8.2f}  {other_x:9.2f}, {other_y:8.2f}  {apart:10.2f}  "
              f"{net or '-'} ({loads} loads)")

    # summarize
    say(f"{pairs} of {BITS} pairs side by side, value 0x{value:04x} from the tie names")
    if arguments.value is not None and value != int(arguments.value, 0):
        failures.append(f"the ties give 0x{value:04x}, expected {arguments.value}")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        stop(f"{len(failures)} faults in the revision ties")
    say(f"PASS {BITS} revision tie pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
