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
TIE_PINS = {cell: pin for cell, pin in TIES.values()}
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
    parser.add_argument("--value", required=True, help="revision value that the bits must give, for example 0x0102")
    arguments = parser.parse_args()
    try:
        expected = int(arguments.value, 0)
    except ValueError:
        stop(f"cannot read the value {arguments.value}")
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
    print(f"{'bit':>3}  {'pair':5}  {'driver':8}  {'driver x, y (um)':>20}  {'open x, y (um)':>20}  {'apart (um)':>10}  net")
    for bit in range(BITS):
        levels = [level for level in TIES if (bit, level, "drive") in ties or (bit, level, "other") in ties]
        if len(levels) != 1:
            failures.append(f"bit {bit}: {'no tie pair' if not levels else 'both a g_high and a g_low pair'}")
            print(f"{bit:>3}  {'-':5}  missing")
            continue
        level = levels[0]
        pair = {"u_drive": ties.get((bit, level, "drive")), "u_other": ties.get((bit, level, "other"))}
        wanted = {"u_drive": TIES[level][0], "u_other": TIES[OTHER[level]][0]}
        problems = []
        for role, tie in pair.items():
            if tie is None:
                problems.append(f"no {role}")
            elif tie["cell"] != wanted[role]:
                problems.append(f"{role} is a {tie['cell']}, not a {wanted[role]}")
            elif tie["place"] is None:
                problems.append(f"{role} is not placed")
        if problems:
            failures += [f"bit {bit}: {problem}" for problem in problems]
            print(f"{bit:>3}  {level:5}  {', '.join(problems)}")
            continue

        # Either tie of the pair may drive the bit, because a metal-only change moves the bit to
        # the other cell. The one that does not must be open.
        outputs = {role: pin_nets.get((tie["name"], TIE_PINS[tie["cell"]]), (None, 0)) for role, tie in pair.items()}
        drivers = [role for role, (net, _) in outputs.items() if net is not None and net.endswith(f"revision[{bit}]")]
        if len(drivers) != 1:
            found = ", ".join(f"{pair[role]['name']} drives {net}" for role, (net, _) in outputs.items() if net)
            failures.append(f"bit {bit}: {'no tie' if not drivers else 'both ties'} of the pair drive revision[{bit}]"
                            + (f" ({found})" if found else ""))
            print(f"{bit:>3}  {level:5}  {'no tie' if not drivers else 'both ties'} on revision[{bit}]")
            continue
        role = drivers[0]
        open_role = "u_other" if role == "u_drive" else "u_drive"
        driver, open_tie = pair[role], pair[open_role]
        net, loads = outputs[role]
        if loads == 0:
            failures.append(f"bit {bit}: {driver['name']} drives no load")
        if outputs[open_role][0] is not None:
            failures.append(f"bit {bit}: {open_tie['name']} is not open, its output is on {outputs[open_role][0]}")

        # the pair must share a row and lie close
        driver_x, driver_y, driver_row = centre(driver, sizes, units)
        open_x, open_y, open_row = centre(open_tie, sizes, units)
        apart = ((driver_x - open_x) ** 2 + (driver_y - open_y) ** 2) ** 0.5
        if driver_row != open_row:
            failures.append(f"bit {bit}: u_drive and u_other lie on different rows ({driver_y:.2f} and {open_y:.2f} um)")
        elif apart > MAX_DISTANCE_UM:
            failures.append(f"bit {bit}: u_drive and u_other are {apart:.2f} um apart, at most {MAX_DISTANCE_UM} um")
        else:
            pairs += 1
        value |= (driver["cell"] == TIES["high"][0]) << bit
        print(f"{bit:>3}  {level:5}  {role:8}  {driver_x:9.2f}, {driver_y:8.2f}  {open_x:9.2f}, {open_y:8.2f}  "
              f"{apart:10.2f}  {net} ({loads} loads)")

    # summarize
    say(f"{pairs} of {BITS} pairs side by side, value 0x{value:04x} from the driving tie cells")
    if value != expected:
        failures.append(f"the ties give 0x{value:04x}, expected 0x{expected:04x}")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        stop(f"{len(failures)} faults in the revision ties")
    say(f"PASS {BITS} revision tie pairs give 0x{value:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
